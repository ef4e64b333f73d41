Sign-off run 021: A0 and A1 with the ports' reference picked on routed wires
============================================================================

Run 021 is ``make signoff SIGNOFF_ARGS=--record A1_SIGNOFF_ARGS=--record``
in a scratch clone on the scratch branch of run 020 (main at 39f4793 with
two flow changes: the ports' reference pin picked again once the wires are
routed or extracted, and the wide-leaf rule of the clock tree step). It
reused that clone's stages up to placement, which were current, so the
clock tree and every later stage ran again. Neither change is in main, and
main's A0 and A1 stand as run 016 signed them off.

Results
-------

A0's tree database was byte-identical to run 016's (the wide-leaf rule is
not used where clock pins are over the limit). From global route on, the
reference pin changed what the repairs saw:

============================================ ============ ============
Figure                                       Run 016      Run 021
============================================ ============ ============
A0 global route, before repair               -59.4 ps     -39.6 ps
A0 global route, after repair                +16.3 ps     +7.5 ps
A0 detailed route                            0 markers    0 markers
A0 routed and extracted (ECO stage)          +19.7 ps     +14.6 ps
A0 sign-off                                  PASS (28)    PASS (28)
A0 setup, hold at sign-off                   +19.7, +8.3  +14.6, +8.1
A1 sign-off                                  PASS (29)    FAIL (slack)
============================================ ============ ============

A0's own scripts and A1's ECO, scan shift, four-state check, layer compare
and spare count all passed. A1's sign-off failed on one path::

  FAIL  slack        47 of 48 items passed, 268 s
        fail setup/func/SS: -0.015827 ns (at least 0), u_regs.access_addr_q[8]$_DFF_P_/QN to spare_01_flop/D; 1 of 34756 endpoints miss, by 0.01583 ns in all

The path ends at A1's new status flop, built from spare cells by the
metal-only ECO, which had +12.5 ps on run 011's database. The A0 database
of this run placed the logic around those spares differently.

What it decided
---------------

The reference pin matters for A0's port paths (20 ps before repair), but
changing it moves A0's database under A1's metal-only ECO, and A1 then
misses by 15.8 ps. The change stays out of main until A1's ECO path is
closed on the database it gives. ``runs/signoff.csv`` in main was not
changed.

.. image:: 021-signoff-scratch.png
