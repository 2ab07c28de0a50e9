Revision A1
===========

Revision A1 adds two changes to the routed A0 databases in metal only: quarter
candidates double their rate term, and bit 63 of the result record becomes a
sticky saturation flag. The A0 sources stay as they are, so that make rebuilds
the A0 databases from them. The RTL and test changes of A1 are the patches in
this folder, which make applies to a copy of the committed tree. The
interface specification gives the flag's rule in its section on revision A1,
and the specification's branch metrics give the doubled rate term.

Patches
-------

The patches apply in the order of their names, with ``patch -p1`` at the
root of the tree and no fuzz.

==============================  ===================================================================
patch                           content
==============================  ===================================================================
01_lane_quarter_rate.patch      ``quantizer`` loads ``lambda_q`` with twice the job's lambda when
                                ``job_quarter`` is high, and ``quant_path`` drives it from
                                ``job_cand[2]``
02_top_sticky_flag.patch        ``sbt_rdo`` connects each lane's ``cost_sat`` to ``decide``, which
                                gains the flag register ``sat_flag_q`` and loads ``res_flag_q`` from
                                it with each record
03_model_bench.patch            the model's A1 record, its tests, the A1 cases in the generator,
                                the testbench's bit-63 rule, the two A1 runs, and their documents
04_cases.patch                  the case files that the patched generator writes
==============================  ===================================================================

The generator of the patched tree writes every case for revision A1. The
stimuli of the cases that A0 also plays are unchanged, and only their expected
records and level beats differ. ``04_cases.patch`` is generated and must be
made again whenever the generator or the model changes, by running
``python3 model/gen_cases.py`` in a patched tree and taking the difference of
``tests/cases`` against the committed files.

Make targets
------------

=============  ================================================================================
target         action
=============  ================================================================================
``a1-tree``    copies the committed tree to ``build/a1/tree`` and applies the patches, failing
               on any reject
``a1-tests``   checks the generated cases against the generator and runs the model's tests in
               that tree
``a1-bench``   runs every entry of the patched ``designs/sbt_rdo.json`` in the simulator on
               the A1 RTL
=============  ================================================================================

The sign-off command takes at most twelve bench runs. The A1 testbench keeps
ten runs of A0, plays A0's ``side32`` and ``side4`` runs within ``a1_cases``,
and adds two:

==============================  ================================================================
plusargs                        content
==============================  ================================================================
``+test=a1_cases +seed=11``     ``quarter_rate``, ``sticky``, ``side32`` and ``side4`` at the
                                paced settings
``+test=sticky +seed=12``       the flag set by one lane, kept, and cleared by a reset
==============================  ================================================================

Gates
-----

Both changes are built from spare inverters, buffers, NAND2, NOR2, AO22 and
scan flip-flops. Every flip-flop of the netlists has an inverted output only.

In each lane, ``u_ctrl.job_cand[2]`` selects the lambda of the quantizer. It
is loaded with ``u_ctrl.job_lambda`` one cycle before ``job_start`` loads
``u_quant.u_quantizer.lambda_q``. In A0, the data input of each ``lambda_q``
bit comes from an AO32 whose load term takes ``u_ctrl.job_lambda`` of the same
bit through an inverter. A1 moves that load term to a select per bit: an AO22
that takes bit ``i - 1`` when the candidate is a quarter and bit ``i``
otherwise, for bits 1 to 16, and a NOR2 of the select and the inverted
``job_lambda[0]`` for bit 0. With an inverter and buffers for the select,
that is about 20 cells. ``u_quant.cand_q`` cannot serve as the select,
because it loads at the same edge as ``lambda_q``.

At the top, two AO22 form the saturated costs of lanes 0 and 1 and of lanes 2
and 3, and a NOR2 combines them. A NAND2 with the inverted output of a spare
flip-flop sets the flag, and a NAND2 with ``rst_n_q`` and an inverter clear it
in reset. The flip-flop is clocked by the ungated ``clk``. The data input of
``u_decide.res_flag_q``, an AND2 of its own output and the hold enable in A0,
becomes an AO22 that takes the flag when the record queue pops and holds
otherwise. Each lane's ``cost_sat`` reaches ``decide`` through the spare
buffers along the spine.
