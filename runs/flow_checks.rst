Flow checks on bad inputs
=========================

The layout stages stop on a constraint that matches nothing (at every stage,
while the constraints are read), and at global and detailed placement on an
unconstrained endpoint, a macro out of its plan and an open supply pin. The
synthesis stops when a register that revision A1 rewires has no flip-flop.
Each check was run once on a damaged input in a scratch folder, and each
stopped its stage:

=====================================================  ===============================================================
damage                                                 message
=====================================================  ===============================================================
``set_false_path -from [get_ports no_such_port]``      ``constraint matches nothing: get_ports no_such_port``
output delays of ``scan_out`` left out                 ``FLOW CHECK FAILED: 8 unconstrained endpoints, such as {  scan_out[0]} ...``
``u_lvl`` moved onto ``u_trp1``                        ``FLOW CHECK FAILED: macro u_quant.u_level_store.u_lvl.u_mem is PLACED``
                                                       ``FLOW CHECK FAILED: macros u_quant.u_level_store.u_lvl.u_mem and u_trp1.u_mem overlap``
one cell's VDD pin disconnected                        ``FLOW CHECK FAILED: supply pin _41101_/VDD is open``
``KEPT_REGISTERS = u_decide.res_flag_missing``         ``register u_decide.res_flag_missing has no flip-flop``
=====================================================  ===============================================================

The same stages pass on the lane and the top as built. Before legal places
the rails reach no cell, so global placement checks only the grid itself
(``check_power_grid -floorplanning``), and the open-pin check alone covers the
cells there.
