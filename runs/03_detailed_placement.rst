.. ============================================================================
.. 03_detailed_placement.rst : placed timing of the full RTL by unit
.. ============================================================================

=====================================
Run 03: full RTL through placement
=====================================

1. Run
======

The constraints of run 02 were split by mode, and the flow ran from
synthesis to detailed placement on a netlist of 60,218 cells (9,440 scan
flops, 268 clock gates). ``signoff run --early`` on the global placement
then passed every check that it runs.

::

  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  constrained  19 of 19 items passed
  SIGNOFF PARTIAL iseran_fec (not signed off): 5 passed

Placed timing was read with ``flow/report_timing.tcl`` in mode func at SS,
with placement parasitics, ideal clocks, 5% derates, 10% on the SRAMs and
30 ps of setup uncertainty.

2. Results
==========

The figures after detailed placement are given in the following table.

=========================  =====================
Figure                     Value
=========================  =====================
WNS, SS                    -102.4 ps
TNS, SS                    -2.97 ns
Failing setup endpoints    39
Worst hold, FF, ideal      -0.3 ps
Cell area                  21,514 um2 (55%)
Cells                      67,639
=========================  =====================

The failing endpoints group by unit as follows.

========  =========  ======================  ======================  ==========================================================
Slack ps  Endpoints  From                    To                      Worst path
========  =========  ======================  ======================  ==========================================================
-102.4    32         port ``tx_in_tuser``    u_tx_path.u_encoder     ``tx_in_tuser[17]`` to ``g_group[0].coef_q[2]``
-16.3     6          u_tx_path.u_encoder     port ``scan_out``       ``g_entry[1].user_q[19]`` to ``scan_out[28]``
-10.9     1          port ``tx_in_tuser``    u_tx_path.u_tracker     ``tx_in_tuser[0]`` to ``t0_fill_hint_q``
========  =========  ======================  ======================  ==========================================================

3. Diagnosis
============

The worst path selects the row-two coefficient of a beat from the
unregistered tag. After the 400 ps external delay it spends 105 ps on the
wire from the west pin to its input buffer, which global placement pulled
east to the encoder, and 480 ps in fourteen levels of a coefficient
multiplexer, against 570 ps of internal budget.

::

     1   25.0  158.0  105.3  505.3 ^ tx_in_tuser[17] (in)
     3    6.1   46.6   59.8  565.1 ^ input1345/Y (BUFx2_ASAP7_75t_L)
    ...
                            1049.3   data arrival time
                             947.0   data required time
                            -102.4   slack (VIOLATED)

The plan registers the input beat in T0 and forms the lookup after it. The
encoder's coefficient registers (``u_tx_path.u_encoder.g_group[*].coef_q``)
and the tracker's ``t0_fill_hint_q`` instead take the lookup straight from
the port, which no placement can close. This goes to the TX RTL.

The scan_out paths met their bound in run 04, after the mode func bound on
the scan ports went from a quarter to half a period, since chains end
wherever their strip ends.

4. Not checked
==============

Hold was read with ideal clocks, before the tree and before hold repair.
Global routing was not run.
