Record and release runs of release 1.5
======================================

These runs are ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 749913c and
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 49fce17 (the same code with documents
added), each with an empty HOME, on 8 threads a layout. Neither finished, so release 1.5 has no
passing release run.

First attempt
-------------

Both were started together while CI (``.ci/run`` on 749913c, which passed) and the own checks of
run 33e shared the machine. The kernel killed the sign-off process of release 1.0 in both runs
for memory (``Out of memory: Killed process ... (python3) ... anon-rss:9563816kB``), and both were
stopped.

Second attempt
--------------

Both were started again three minutes apart, with nothing else running. The free memory fell to
3 GB of 48 GB while both ran a sign-off, and the kernel killed the release run's sign-off of speed
grade 1200 (``tnr_g1200``, after its macros check). The runs were stopped after 3 h 20 min, before
the spare-cell base, ECO 02 and the derivative were reached in the record run:

=================== =============================== ===============================
configuration       release run (749913c)           record run (49fce17)
=================== =============================== ===============================
tnr                 SIGNOFF PASS, 29 checks         SIGNOFF PASS, 28 checks
tnr-eco01           SIGNOFF PASS, 30 checks         SIGNOFF PASS, 29 checks
tnr_g1200           killed for memory               SIGNOFF PASS, 29 checks
tnr_g1200lp         SIGNOFF PASS, 30 checks         own checks running, stopped
tnr_g1200lp-spare   layout built, sign-off stopped  not reached
tnr_g1200lp-eco02   not reached                     not reached
tnr_compact         not reached                     not reached
=================== =============================== ===============================

The DEFs that were rebuilt equal the released ones: 1.0 ``2981b019...``, 1.1 ``6305079b...``, 1.2
``735d5679...``, 1.3 ``ea92887a...`` and the spare-cell base ``713ac997...``. The record run left
``runs/signoff.csv`` unchanged for the three configurations that it signed off.

Not run
-------

A clean-checkout sign-off of all seven configurations, and the release bars on the derivative.
Two ``make signoff`` runs side by side need more than this machine's 48 GB at their peaks; one at
a time takes about twice as long, and neither fitted the time that was left.
