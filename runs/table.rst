Layout runs
===========

Each row is one run of the layout flow on the full design, and its record beside this file says
what it decided. Slack is in ps. Setup WNS and TNS are at SS, and hold WNS is the worse of SS and FF.
Figures come from sign-off where the run reached it and from the flow's own extraction otherwise.
Those marked grt are from global routing, idl from placement with ideal clocks, and those marked flow are the flow's where sign-off gave
none. The DRC count is the router's checker, and the KLayout deck's where it ran. Area is the cell
and macro area that the last stage reported.

Runs 15 onwards are speed grade 1200, with clk at 833 ps, and runs 19 onwards its power-recovered
copy (release 1.3); runs 17, 18, 22, 25 and 26 signed off 1.0 and 1.1 as well (runs 22, 25 and 26 also 1.2), with the figures of runs 11 and 12. The overflow of run 16 is one track on
one gcell edge after global routing, which detailed routing cleared.

Runs 01 to 03 were made from a working tree on ea5cfe7 that held the new stages before they were
committed, and run 03 holds a change that was taken back.

================== ======== ============== ========== === ========= ======== ========= ==========
Run                Commit   Stage reached  WNS        TNS Hold WNS  Overflow DRC count Area (um2)
================== ======== ============== ========== === ========= ======== ========= ==========
00-trial-synthesis 97d992e  placement      +44.4 idl  0   n/a       n/a      n/a       14,561
01-abutting-macros ea5cfe7+ detailed route +40.5 grt  0   +10.0 grt 0        9 + 441   17,083
02-first-signoff   ea5cfe7+ sign-off       +43.0      0   +8.3      0        3         not kept
03-pin-tracks      none     detailed route +47.1      0   +6.3      0        736       not kept
04-port-buffers    3f7b0d1  sign-off       +31.9 flow 0   -5.5      0        0         17,097
05-routed-signoff  10d31ba  sign-off       +42.8      0   +7.1      0        0         17,118
06-decks           10d31ba  DRC and LVS    +42.8      0   +7.1      0        0         17,118
07-ir-drop         222331e  sign-off       +38.6 flow 0   +8.8 flow 0        0         17,144
08-frozen-signoff  6b1cb73  sign-off       +48.6      0   +7.9      0        0         17,025
09-hold-repair     77ac55b  sign-off       +36.0      0   +6.9      0        0         16,470
10-stripe-numbers  010e1da  sign-off       +36.0      0   +6.9      0        0         16,470
11-release         23d99bb  release        +36.0      0   +6.9      0        0         16,470
12-eco01           2a22446  sign-off       +36.0      0   +6.9      0        0         not kept
13-record          bf3c6f1  sign-off       +36.0      0   +6.9      0        0         16,480
14-release         8c3a48a  release        +36.0      0   +6.9      0        0         16,480
15-g1200-trial     18d4088  placement      +8.0 idl   0   n/a       n/a      n/a       16,404
16-g1200-signoff   18d4088  sign-off       +14.7      0   +6.0      1        0         16,733
17-record          9e70529  sign-off       +14.7      0   +6.0      1        0         16,733
18-release         6e54ac0  release        +14.7      0   +6.0      1        0         16,733
19-g1200lp-first   f159fd5  sign-off       +16.3      0   +6.5      n/a      0         not kept
20-g1200lp-gates   e53a07a  sign-off (2)   +30.9      0   +7.4      n/a      n/a       not kept
21-g1200lp-hold    3db850a  sign-off       +8.8       0   +6.0      3        0         16,640
22-record          30ee169  sign-off       +8.8       0   +6.0      3        0         16,640
23-g1200lp-feeds   85ecb5d  sign-off (3)   +17.1 flow 0   +6.3 flow n/a      n/a       not kept
24-g1200lp-signoff 8f03acc  sign-off       +20.9      0   +6.0      n/a      0         not kept
25-record          682802a  sign-off       +20.9      0   +6.0      2        0         16,597
26-release         0be73f6  release        +20.9      0   +6.0      2        0         16,597
27a-spare-base     406c055  sign-off       +24.5      0   +8.0      2        0         not kept
27b-spare-base     fc78c9f  sign-off       +23.2      0   +6.3      1        0         16,843
28-eco02           27f6cfa  sign-off       +24.3      0   +6.3      n/a      0         16,843
29-record          6bb5727  sign-off       +24.3      0   +6.3      1        0         16,843
30-release         a4d0681  release        +24.3      0   +6.3      1        0         16,843
31a-compact        e2af31c  sign-off       +26.8      0   +6.0      3        0         16,811
31b-compact        e2af31c  grt            +9.6 grt   0   +6.5 grt  2        n/a       16,840
31c-compact        e2af31c  grt            +16.1 grt  0   +6.4 grt  1        n/a       16,823
31d-compact        e2af31c  grt            +15.8 grt  0   +6.4 grt  3        n/a       16,820
31e-compact        e2af31c  grt            +11.0 grt  0   +6.6 grt  7        n/a       16,869
31f-compact        e2af31c  grt            +14.9 grt  0   +6.2 grt  4        n/a       16,857
31g-compact        563b09f  route          +26.5 flow 0   +6.2 flow 0        0         16,832
31h-compact        563b09f  grt            +20.4 grt  0   +6.2 grt  0        n/a       16,767
32-hold-repair     3ed8a51  slack (4)      +15.8      0   +5.9      n/a      n/a       not kept
33a-compact        f5108e4  sign-off (5)   +30.5      0   +5.4      0        0         16,785
33b-compact        f5108e4  grt            +18.1 grt  0   +6.0 grt  3        n/a       16,788
33c-compact        f5108e4  grt            +20.7 grt  0   +6.2 grt  1        n/a       16,787
33d-compact        f5108e4  grt (6)        n/a        n/a n/a       2        n/a       n/a
33e-compact        25d7d3f  sign-off       +31.9      0   +5.9      0        0         16,789
34-release-attempt 749913c  stopped (7)    n/a        n/a n/a       n/a      n/a       n/a
35-compact-mend    1ad093b  sign-off       +30.2      0   +5.8      2        0         16,760
36-release         f98823d  sign-off (8)   n/a        n/a n/a       n/a      n/a       n/a
37-release         67f6996  sign-off (9)   +30.2      0   +5.8      2        0         16,760
================== ======== ============== ========== === ========= ======== ========= ==========

Runs 20 and 21 are ``20-g1200lp-gates-sized`` and ``21-g1200lp-hold-extra``. The overflow of runs
21 and 22 is three tracks on three gcell edges after global routing, which detailed routing
cleared. (2) Run 20's sign-off
ran the clocks and slack checks only, on a layout rebuilt with the same figures. (3) Run 23's
sign-off was stopped after its parasitics check failed. Run 22's figures are those of the
power-recovered grade, whose DEF equals run 21's. Runs 25 and 26 give the figures of the power-recovered grade,
whose DEF equals run 24's; their overflow is two tracks on two gcell edges after global routing,
which detailed routing cleared.

Runs 27a and 27b share the record ``27-spare-base``. They are the spare-cell base of release 1.4 before and after the register tree was
evened out after the SRAM clock step; their overflow is tracks on gcell edges after global routing,
which detailed routing cleared. Run 28 is ECO 02 on run 27b's base, whose area it keeps. Runs 29 and 30 signed off all six configurations from clean checkouts
with the DEFs of runs 11, 12, 16, 24, 27b and 28; their rows give ECO 02's figures.

Runs 31a to 31h share the record ``31-compact-trials``, and 33a to 33e ``33-compact-signoff``. They
are the compact derivative of release 1.5, in its smaller outline. Their overflow is the final
count after global routing against the adjusted capacity (31a: three tracks, which detailed
routing cleared). (4) Run 32 is release 1.3's flow with the hold repair kept to missed endpoints,
in a separate clone, checked by sign-off's slack check alone; its figures are that check's. (5)
33a failed the IR drop check (7.28%). (6) 33d was stopped after global routing, before its repair. (7) Run 34 is the attempted record and release runs of release 1.5, stopped after a
sign-off was killed for memory; its record lists what each signed off. Run 35 is the derivative
with its mended copy, whose overflow of two tracks on two gcell edges after global routing
detailed routing cleared. (8) Run 36 is the release run of release 1.5, which signed off all seven
configurations from a clean checkout with the DEFs of runs 11, 12, 16, 24, 27b, 28 and 35. (9) Run 37
is the release run of the derivative alone, after releases 1.0 to 1.4 left the build, with run
35's DEF and figures.
