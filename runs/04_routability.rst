.. ============================================================================
.. 04_routability.rst : routability-driven placement against plain timing
.. ============================================================================

==============================================
Runs 04 and 05: routability-driven placement
==============================================

1. Runs
=======

The TX RTL was revised between runs 03 and 04, and the coefficient lookup
now follows the input register. Run 04 placed the new netlist (56,384
instances, 9,588 scan flops, core 218.70 x 174.69 um) with the stock
routability-driven global placement. Run 05 started from the same floorplan
database (variant ``nord2``) with ``GPL_ROUTABILITY_DRIVEN = 0`` and was
otherwise the same.

Run 04 ended global placement on these lines, as runs 02 and 03 did.

::

  [INFO GPL-0041] Total routing overflow: 651.1600
  [INFO GPL-0042] Number of overflowed tiles: 6776 (5.53%)
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

2. Results
==========

The two runs compare as follows after detailed placement.

==========================  ==============  ==============
Figure                      Run 04          Run 05
==========================  ==============  ==============
Routability-driven          yes             no
Global placement time       10.2 min        5.3 min
WNS, SS                     +9.9 ps         +43.8 ps
TNS, SS                     0               0
Worst hold, FF, ideal       -0.2 ps         +2.4 ps
Area                        21,189 um2      21,106 um2
Cells                       63,833          62,911
==========================  ==============  ==============

The paths within 50 ps of the period in run 04 group by unit as follows.

========  =========  ======================  ======================  ==============================================================
Slack ps  Endpoints  From                    To                      Worst path
========  =========  ======================  ======================  ==============================================================
9.9       67         u_rx_path               u_rx_path.u_tracker     ``s0_tag[3]`` to ``u_tracker.closed[10]``
13.8      25         u_rx_path               u_rx_path.u_syndrome    ``s0_tag[3]`` to ``u_syndrome.g_operand[1].coef_copy[4]``
15.2      64         port ``tx_in_tuser``    u_tx_path.u_encoder     ``tx_in_tuser[18]`` to ``g_group[1].coef_entry1_q[4]``
========  =========  ======================  ======================  ==============================================================

In run 05 only the last group stays under 50 ps, at 43.8 ps.

3. Decision
===========

The inflation of the routability loop ran for eighteen rounds without
reaching its target in every run, doubled the placement time and cost
34 ps of slack, so ``GPL_ROUTABILITY_DRIVEN`` is 0 from run 06 on.

The worst path of run 04 starts at an SDFHx1 that drives nine loads (25 fF,
312 ps slew, 188 ps from clock to QN). Scan flops are not resized, because
SDF* stays in DONT_USE_CELLS for synthesis, and letting the resizer size
them up is the next thing to try.

4. Not checked
==============

Neither run was routed. A global route of run 04 in a separate session gave
no result after 21 minutes and was not repeated, so whether the channel
mouths overflow is open, and so is the need for soft blockages there.
