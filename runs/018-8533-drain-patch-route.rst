Grade run 018: the drain patch's second form at global route
============================================================

Run 018 is ``make grade-flow GRADE_STAGE=global-route`` at 8 threads on
the content of commit 883a164, with the drain patch in its second form
(specification, section 8533 grade), which keeps the frozen decode of the
linked entry and takes only the pair decision per entry from registers.
Synthesis to placement ran in a scratch clone and the clock tree and
global route in main's build folder, after the clock tree step had gone
back to the content that run 016 signed off. It is the fourth attempt at
run 014's worst setup paths, by RTL, after runs 013, 014 and 015 and the
first form's trial (run 017).

Results
-------

================================================ ============ ============
Figure                                           Run 014      Run 018
================================================ ============ ============
Cells at synthesis                               70,828       74,865
Cells in the drain at synthesis                  17,676       21,713
Worst setup after placement repair (estimates)   -14.2 ps     -2.3 ps
Global-route estimate in the placement stage     -68.9 ps     -98.0 ps
Clock pins over 60 ps before regrouping          0            9
Worst setup after the tree's repair              -25.4 ps     -1.3 ps
Global route, before repair                      -150.4 ps    -187.2 ps
Wire length after global route                   797,877 um   903,814 um
M2 and M3 use after global route                 67.9, 61.9%  70.2, 62.4%
Global route, after repair, SS                   -50.9 ps     -88.8 ps
TNS after repair, SS                             -4,756.1 ps  -4,944.0 ps
Hold after repair, FF                            +9.4 ps      +12.3 ps
================================================ ============ ============

The patch did what it was for on placement estimates: after placement the
drain's select paths no longer led (the worst, -2.3 ps, ran from
``u_merge.ent_ready[17]`` to the read sequencer), and the tree's repair
ended at -1.3 ps. The wire it adds did not fit. The router ran 50 extra
iterations, then dropped the non-default rule of one clock net::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_merge.g_tag\[20\].gated_clk
  route: the global router dropped the non-default rule of 1 clock nets

and cleared the overflow in the next round, so the stage failed on its
GRT-0273 rule after writing its database. After repair every one of the 20
worst ``clk`` paths starts at ``lsu_st_addr[8]`` or ``[9]`` and ends in the
intake's hit registers::

  lsu_st_addr[9] (in)                                 904.7
  u_lsu_in._5654_/Y (AND5x1_ASAP7_75t_SL)            1229.7
  u_lsu_in.head_low_hit[29]$_DFFE_PP_/D              1339.6
  clock network delay (propagated), capture          368.9
  slack                                               -85.6 ps

The report counts the input budget from 494.0 ps of clock latency, while
the capture register is clocked at 368.9 ps. The budget counts from one
register clock pin, which the constraints pick as the nearest to the mean
arrival when they are read, and the global-route stage reads them right
after loading its database, before any parasitics. A second session routed
this database again, read the constraints only after its global-route
parasitics, and picked ``u_order.dep_slot_q[13]`` at 399.7 ps. It still
read -84.4 ps (TNS -9,894.8 ps), with the intake's hit registers first
(``u_lsu_in.head_low_hit[15]``, -84.4 ps) and the merge unit's close flags
next (``u_merge.ent_closed[28]``, -72.3 ps). The reference pin does not
explain the result, and the patched drain's paths are also short on routed
wires. Its register-to-register report stopped on a query error and was
not run again.

.. image:: 018-8533-global-route-congestion.png

What it decided
---------------

Neither form of the drain patch goes into the grade's default build:
``make grade-sources`` leaves it out, and ``GRADE_DRAIN_PATCH=1`` applies
it. The patch, its proof (``make grade-equiv``) and the testbench on its
sources stay in CI. The grade's best routed database is still run 014's.
The run was not routed in detail.
