# Spare faults at the flow's own checks

# Loads the base's placed database, plants one fault on a spare flop, and runs the placement
# stage's constraint check and the spare list check on it. SPARE_FAULT is none, clocked (its
# clock on cfg_clk), chained (its SI on a chain flop's QN) or moved (one site to the right).
# Each check prints PASS or FAIL; the script exits 0 when every result is the one expected.
source flow/load.tcl
load_stage 4_place
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)
set flop [$block findInst spare_0_sdfh_0]
if {$flop eq "NULL"} {
    error "stage-faults: no spare_0_sdfh_0 in $layout_dir/4_place.odb"
}

# Plant the fault
proc retie {pin net} {
    global flop
    set tie [[$flop findITerm $pin] getNet]
    $tie setDoNotTouch 0
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
    $tie setDoNotTouch 1
}
switch -- $fault {
    none {}
    clocked {
        retie CLK [[$block findBTerm cfg_clk] getNet]
    }
    chained {
        foreach inst [$block getInsts] {
            if {[string match u_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
                retie SI [[$inst findITerm QN] getNet]
                break
            }
        }
    }
    moved {
        lassign [$flop getLocation] x y
        $flop setPlacementStatus PLACED
        $flop setLocation [expr {$x + 54}] $y
        $flop setPlacementStatus LOCKED
    }
    default {
        error "stage-faults: unknown fault $fault"
    }
}
puts "stage-faults: fault $fault planted on [$flop getName]"

# The placement stage's constraint check, as flow/place.tcl runs it
set report $::env(SPARE_FAULT_DIR)/setup_$fault.txt
check_setup -verbose > $report
set gaps [spare_setup_gaps $report]
set setup_result [expr {$gaps eq "" ? "PASS" : "FAIL"}]
puts "stage-faults: constraint check $setup_result [lrange $gaps 0 2]"

# The spare list, against the list that the placement stage wrote
set saved_dir $layout_dir
set layout_dir $::env(SPARE_FAULT_DIR)
file copy -force $saved_dir/spares_4_place.txt $layout_dir/spares_4_place.txt
set list_result [expr {[catch {check_spares after_$fault} message] ? "FAIL" : "PASS"}]
puts "stage-faults: spare list $list_result"

# Expected: a clean base passes both, a clocked spare fails both, a chained or moved spare
# fails the list
set expected [dict get {none {PASS PASS} clocked {FAIL FAIL} chained {PASS FAIL} moved {PASS FAIL}} $fault]
if {[list $setup_result $list_result] ne $expected} {
    puts "stage-faults: FAIL, $fault gave [list $setup_result $list_result], expected $expected"
    exit 1
}
puts "stage-faults: PASS, $fault gave the expected [list $setup_result $list_result]"
