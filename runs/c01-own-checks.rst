Run c01: the project's own checks on bad inputs
===============================================

Each check that the project writes was run once on a bad input and failed
for the right reason. The bad inputs are made by committed scripts or files,
and no broken database or netlist is committed.

======================================= ======================================= ==========================================================
Check                                   Bad input                               What it printed
======================================= ======================================= ==========================================================
``scripts/cell_list.py``                ``tests/cases/cell_list_off_list.v``    the off-list ``AOI21xp33`` by name, exit non-zero
``scripts/cell_list.py``                ``tests/cases/cell_list_slvt_share.v``  30% SLVT against the 28% limit, exit non-zero
``scripts/check_floorplan.py``          ``tests/cases/floorplan_pin_moved.py``  ``MISS  every port on its interface's edge: slice_valid on north``
                                        moves one slice pin to the north edge
``make reset-x``                        a copy of ``crp_reset_ctrl.sv`` whose   ``ret_link_up is x in cycle 1``, then ``RESET-X FAIL``
                                        link register has no reset
``make scan-shift-selftest``            ``tests/faults/break_chain.py`` swaps   ``the pattern of chain 3 came out not inverted after 560
                                        two scan inputs of chain 3              shifts``, then ``SCAN FAIL: 1 of 8 chains``
``model/test_crp_model.py``             one delta8 expectation made wrong       the unit test failed, then the expectation was restored
``make model``                          five planted protocol faults            each model run ends on its expected error trace
======================================= ======================================= ==========================================================

CI runs the cell-list self test on every landing. The others were run by
hand: ``make check-floorplan-test``, ``make scan-shift-selftest`` and the
reset check with ``RESET_X_REPLACE`` naming the faulty copy (kept outside the
repository). The scan shift simulation passed on every chain of the placed
databases of both levels at a header queue depth of 24: eight chains of 561 to 562 flops in the partition
in about 20 s, and nine chains of 79 to 4,705 flops at the top in about 12
minutes.
