Workload bench at eight multipliers
===================================

The throughput goal scales the bench figure ``cu16_cycles`` by ``N_MULT / 8``.
With ``N_MULT`` at 4 the bench gives 1196 cycles, reported as 598 against the
limit of 640. The scaling halves every cycle of the figure, including the
latency that does not depend on the multipliers. This run therefore measures
the figure with the transform engine built at eight multipliers. It is outside
sign-off, and the sign-off goal is unchanged.

``make bench-8`` copies the package to ``build/bench8`` with ``N_MULT`` set
to 8, and the design description with that package and ``+multipliers=8``.
It then runs the workload entry in the four-state simulator with the
assertions on (``make bench-8 CPUS=12``). The RTL itself is not changed and
keeps ``N_MULT`` at 4. The run ends as follows::

  test=workload,seed=1,multipliers=8       exit 1, BENCH FAIL, 1 error lines     3.1 s  cu16_cycles=692 multipliers=8 cu16_interval=948.2 cycles=42452
  FIGURE cu16_cycles 692
  FIGURE multipliers 8
  FIGURE cu16_interval 948.2
  ERROR cycle 42452, case workload: cu16_cycles 692 at 8 multipliers is over 640 scaled to eight
  FIGURE cycles 42452
  BENCH FAIL: mismatches (1 errors, test workload, seed 1, cycle 42452)

The throughput check gives the only error line, so no assertion fired and
every record and level beat of the workload matched the reference model. The
other eleven entries of the bench also pass at eight multipliers in the
simulator, the four ``cases`` entries in ``make bench-8-cases`` and the stall,
reset and reset-phase entries with ``tb/run_bench.py --design`` on the same
package copy.

=================  ==============  ==============
figure             ``N_MULT`` 4    ``N_MULT`` 8
=================  ==============  ==============
``cu16_cycles``    1196            692
scaled to 8        598             692
``cu16_interval``  1604.6          948.2
``cycles``         73842           42452
=================  ==============  ==============

The figures at four multipliers are those of the bench's workload entry in
the same simulator and in the sign-off command's bench check.

Earlier result
--------------

The first record of this run gave the same four figures, but it was made
before the lane asserted that a transpose memory never reads and writes one
word in a cycle. Pass 1 then popped each group from its lowest output up,
and at eight multipliers pass 2 could read a ``u_trp0`` word in the cycle in
which pass 1 wrote its last lane. On a copy of the present RTL with only
that pop order restored, the same run fires the lane's same-word assertion
for ``u_trp0`` 112 times (``sbt_lane.sv`` line 327) and ends ``exit 1,
BENCH FAIL, 113 error lines``, with the same figures. Its records and level
beats still match the model, so only the assertion shows the collision.

=====================  ==============================  ==============================
run at 8               pass 1 from its lowest output   pass 1 from its highest output
=====================  ==============================  ==============================
``cu16_cycles``        692                             692
same-word assertions   112                             0
records and levels     all match                       all match
=====================  ==============================  ==============================

Where the cycles go
-------------------

The cycles below were counted at the lane ports and at the engine's state
register of lane 3, which takes the last descriptor of the CU, with a monitor
bound into the RTL of the earlier engine, whose pass 1 popped upwards. Cycles
are counted from the edge that accepts the CU's last beat, as the bench counts
them. The steps were not remeasured on the present engine. Its totals are the
same, 1196 and 692 cycles.

=====================================================  ============  ============
step                                                   ``N_MULT`` 4  ``N_MULT`` 8
=====================================================  ============  ============
header and residual broadcast, then descriptors        46            46
half: start and set-up                                 4             4
half: pass 1 (8 vectors, 16 outputs, 16 inputs)        512           256
half: pass change                                      10            10
half: pass 2 (16 vectors, 8 outputs, 8 inputs)         256           128
quarter: descriptor and start                          6             6
quarter: pass 1 (4 vectors, 16 outputs, 16 inputs)     256           128
quarter: pass change                                   10            13
quarter: pass 2 (16 vectors, 4 outputs, 4 inputs)      64            66
last coefficient into the trellis                      10            13
trellis end and cost                                   17            17
cost at the lane port                                  2             2
record valid after the last cost                       3             3
total                                                  1196          692
=====================================================  ============  ============

The issue cycles of the engine fall from 1088 to 578, and the rest grows from
108 to 114 cycles. The figure at eight multipliers is over 640 for two
reasons.

- The quarter's second pass does not speed up. A group of outputs belongs to
  one vector, and the group is the smaller of the vector's outputs and
  ``N_MULT``. The quarter of a 16x16 CU has 4 outputs in each vector of its
  second pass, so 4 of the 8 multipliers work and the pass takes 64 cycles at
  either width. Two of its 66 cycles were lost when the half's traceback
  (131 cycles) held back the quarter's first coefficients.
- The other 114 cycles hardly change with the multipliers (108 at four).
  The descriptors carry the kept and remainder energies, so they leave only
  after the whole residual has been broadcast. Before a second pass the
  engine empties its pipeline and drains its holder, one value a cycle, to
  fewer values than the pass has inputs, so the quarter's pass change (4
  inputs, groups of 8) takes 3 cycles more. After the last issue the
  quantizer and the cost take 32 cycles to the lane port, and ``decide`` 3
  more.

The plan's figure of about 640 cycles counts the quarter at 160 cycles, with
all eight multipliers in both passes, and a trellis of 64 cycles after it. In
the RTL the trellis runs during pass 2 and adds 32 cycles, and the broadcast
adds 46 cycles that the plan leaves out.

By the table, a second pass whose groups span two vectors would save about 32
cycles and leave about 660. The rest would have to come from the fixed
latency. Neither change was made or simulated, since the RTL is frozen at 4
multipliers.

Not checked
-----------

Only the workload seed 1 measures ``cu16_cycles``. The sustained interval
``cu16_interval`` was not analysed. The steps of the table above were not
remeasured after the pop order changed. Synthesis and timing at eight
multipliers were not run for this record.
