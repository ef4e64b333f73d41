Grade run 026: the 8533 grade to global route with the RTL repairs
==================================================================

Run 026 is ``make grade-flow GRADE_STAGE=global-route`` (8 threads) in
main's working tree at commit a3ae0d0, with an empty build folder, beside
A0's run 025. The grade's sources are the A1 sources with the grade's clock
(``make grade-sources``, no drain patch), so they carry the two RTL repairs
of that commit: the drain's pair link and the AHB request launch. The run
stopped at global route, as asked, and its detailed route was not started:
A0's and A1's sign-off (run 025) needed the machine's memory, and the
grade's route, ECO and sign-off take about three hours.

Results
-------

========================================== ============= =============
Figure                                     Run 014       Run 026
========================================== ============= =============
Cells at synthesis                         70,828        71,587
Setup after placement repair (goal -47)    not recorded  -41.2 ps
Setup after the clock tree and repair, SS  not recorded  -52.7 ps
Setup after global route, before repair    not recorded  -76.5 ps
Setup after global route and repair, SS    -50.9 ps      -65.2 ps
TNS after global route and repair          not recorded  -6,068.8 ps
Global route overflow                      0             0
========================================== ============= =============

The worst path after repair runs as on runs 014 and 022: from
``u_merge.ent_ready[20]`` through the drain's oldest-entry select, the
compare of the linked entry's index and the pair decision to
``u_merge.ent_closed[8]`` (data arrival 1,317.6 ps against a required
1,275.8 ps). The drain's new link hold is not on it. Stage times: global
placement 13 min, placement 7 min, clock tree 22 min, global route 17 min.

.. image:: 026-8533-global-route-congestion.png

Not done
--------

No detailed route, ECO, final stage or sign-off. The grade's sign-off
figures in the README and ``signoff/pending`` are still run 022's, from the
RTL before the repairs. Why global route reads 14.3 ps worse than run 014
was not analysed: the netlist differs (759 more cells at synthesis), and run
014 used a flow from before the ECO stage's later changes, which do not act
before detailed routing.
