Grade run 017: the drain patch's first form
===========================================

Run 017 is ``make grade-flow GRADE_STAGE=global-route`` at 8 threads in
main's build folder on the content of commit a0c0df0, with the grade's
drain patch in its first form. It was the fourth attempt at the worst setup paths of run 014,
and the first by RTL: three implementation attempts (runs 013, 014 and the
trials of run 015) had left them at -50.9 ps after global-route repair and
-73.4 ps after the ECO stage. The patch is described in the specification,
section 8533 grade.

Run 014's worst path had 27 levels, 14 of them from the age compare on
through the encode of the oldest entry, the compare with the linked and
issue indices, and the pair decision::

  u_drain._6471_/Y (AND4x1_ASAP7_75t_SL)       818.5   oldest entry
  u_drain._5954_/Y (XOR2x2_ASAP7_75t_L)        961.0   index compare
  u_drain._5709_/Y (OA31x2_ASAP7_75t_SL)      1150.8   pair decision
  u_merge.ent_closed[13]$_SDFF_PN0_/D         1316.4   -73.4 ps

The first form built the pair decision, the linked entry and the paired
select from per-entry terms, each picked by the oldest-entry vector.

Results
-------

================================================ ============ ============
Figure                                           Run 014      Run 017
================================================ ============ ============
Cells at synthesis                               70,828       76,805
Cells in the drain at synthesis                  17,676       23,653
Worst setup after placement repair (estimates)   -14.2 ps     -5.6 ps
Levels of the worst path after placement         27           20
Global-route estimate in the placement stage     -68.9 ps     -177.6 ps
Wire length of that estimate                     718,097 um   854,209 um
M2 and M3 use in that estimate                   53.9, 48.2%  61.2, 53.2%
Worst setup after the tree's repair              -25.4 ps     -32.1 ps
Global route                                     0 overflow   not done
================================================ ============ ============

The worst path in the placement stage's global-route estimate had 14
levels, but its age compare drove 9 to 13 fF through x1 cells (about
100 ps a stage)::

  u_drain._15059_/Y (OR5x1_ASAP7_75t_L)    13.5 fF   129.6   522.9
  u_order.ent_moving[28]$_SDFF_PN0_/D                        -177.6 ps

Each bit of the oldest-entry vector drove about 70 loads, against 15
before. The global-route stage ran its 50 extra iterations without
clearing the overflow, then dropped the non-default rule of the clock net
``clknet_0_u_merge.g_tag[21].gated_clk`` (GRT-0273) and started another 50.
The stage fails on GRT-0273, so the run was stopped after 36 minutes in
that stage.

What it decided
---------------

The first form costs more wire than the block has room for. The patch's
second form (commit 883a164) keeps the frozen decode of the linked entry
and its select, and takes only the pair decision per entry from registers:
74,865 cells at synthesis, a global-route estimate of -98.0 ps in the
placement stage (804,501 um of wire, M2 at 58.5%), and -1.3 ps after the
tree's repair. Run 018 goes on with it.
