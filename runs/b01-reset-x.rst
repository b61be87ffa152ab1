Run b01: four-state reset simulation finds ret_last unknown
===========================================================

``make reset-x`` simulates ``crp_top`` in Icarus with every input unknown
except the clocks and resets, and checks that no control output is unknown
from the first edge after each reset is released. Its first run failed::

    ret0_last is x in cycle 0 ... unknown in 120 of 120 sampled cycles
    RESET-X FAIL

``ret<M>_last`` sat with the flit data behind the return register's clock
gate, which opens only on a capture, and had no reset. With no traffic after
reset it stayed unknown. ``ret<M>_last`` is now an ungated register with a
synchronous reset, loaded with the capture and the selected last flag, so it
is low whenever ``ret<M>_valid`` is low. The check then passed::

    RESET-X PASS: control outputs known in 120 clk cycles and 19 reg_clk cycles
    from the first edge after reset release, ret_link_up high from cycle 19,
    every slice_ready high from cycle 20

The check was also run on a copy of ``crp_reset_ctrl.sv`` whose link register
had no reset, and failed on ``ret_link_up``. The bench figures did not move.
The synthesized netlists pass the same check (``RESET_X_VIEW=netlist``). The
placed and routed netlists were not simulated.
