Paysandu-SBT integration notes
==============================

Paysandu-SBT is delivered to chip integration as the hard block ``sbt_rdo``,
in ASAP7 at 1.125 GHz. It holds four copies of the hardened partition
``sbt_lane`` (``u_lane0`` to ``u_lane3``, west to east), already placed and
routed inside it, so the chip places and routes the top alone. The block runs
on one clock, has one synchronous reset, and registers every port next to its
pin. Both revisions, A0 and A1, are delivered with the same ports, outline and
pins. The protocol at the ports is specified in the interface specification.

Top ports and budgets
---------------------

A port budget is the time outside the block, counted from the mean clock
arrival at the block's registers, in both directions of each handshake. The
minimum external delay is 0 on every port, so an input may change from that
clock edge on, and an output changes no earlier than it. The budgets below are
those of the functional mode (``func``), as the specification fixes them in
its section Port budgets and ``sbt_rdo_func.sdc`` applies them.

=============  ==============================================  =====  =========  =====
interface      ports                                           edge   outside    load
=============  ==============================================  =====  =========  =====
CU stream      ``cu_valid``, ``cu_data``, ``cu_last`` in,      west   400 ps     5 fF
               ``cu_ready`` out
result record  ``res_valid``, ``res_data`` out,                east   355 ps     5 fF
               ``res_ready`` in
level stream   ``lvl_valid``, ``lvl_data``, ``lvl_last`` out,  east   445 ps     10 fF
               ``lvl_ready`` in
reset          ``rst_n`` in                                    west   400 ps
scan enable    ``scan_en`` in                                  west   held at 0
scan data      ``scan_in`` in,                                 west,  hold only
               ``scan_out`` out                                east              5 fF
clock          ``clk`` in                                      south
=============  ==============================================  =====  =========  =====

Every input is timed as driven by a BUFx2_ASAP7_75t_R, and the loads apply to
the outputs. The west and east pins are on M4 and M6. ``clk`` is on M5 at the
centre of the south edge. In the scan shift mode (``shift``) every port has
4,000 ps outside, 40% of the 10 ns period.

The SDC files take the reference of the budgets from the SDC procedures of the
sign-off command (``at_mean_arrival``), which name the register whose clock
arrival is nearest the mean of the level. A chip-level timer that reads the
files needs those procedures, or the reference replaced by the clock at that
register.

Outline and pins
----------------

The outline of ``sbt_rdo`` is 399.60 x 186.30 um in both revisions, with its
origin at the lower left corner. Release 1.0 was 424.66 x 187.92 um, with the
same pin order. Pins are 0.3 um long, reach into the die from its edge, and
alternate between M4 and M6 along the west and east edges, in bit order from
south to north. The table gives the centres of the first and last pin of
each group.

==========================================  =====  =========  =========
ports                                       edge   first      last
==========================================  =====  =========  =========
``rst_n``, ``scan_en``                      west   y 3.324    y 3.920
``scan_in[0]`` to ``[35]``                  west   y 5.484    y 26.512
``cu_data[0]`` to ``[255]``                 west   y 28.092   y 181.200
``cu_last``, ``cu_ready``, ``cu_valid``     west   y 181.788  y 182.988
``scan_out[0]`` to ``[35]``                 east   y 3.372    y 30.160
``res_data[0]`` to ``[63]``                 east   y 31.932   y 80.144
``res_ready``, ``res_valid``                east   y 80.892   y 81.680
``lvl_data[0]`` to ``[127]``                east   y 83.436   y 180.624
``lvl_last``, ``lvl_ready``, ``lvl_valid``  east   y 181.404  y 182.940
``clk``                                     south  x 199.788
==========================================  =====  =========  =========

The LEF of the hand-off views (``make handoff``) holds every pin's shape.

Scan ports in the functional mode
---------------------------------

In ``func`` the scan data ports have no setup check
(``set_false_path -setup`` from ``scan_in`` and to ``scan_out``, at both
levels), and their hold stays timed. With ``scan_en`` held at 0 no flip-flop
captures its scan input, and the chain outputs are observed only in shift.
The equivalence proof of each level's placed netlist (``make equivalence``)
holds ``scan_en`` at 0 and leaves the scan outputs out, and it shows that no
register and no other output depends on ``scan_in`` in that mode. The chip
must not use ``scan_out`` in functional operation.

Lane ports and budgets
----------------------

The lanes are inside the top, so these budgets matter only to a flat analysis
of the hierarchy. Every lane port is on the lane's south edge, on M3 or M5,
grouped by interface in spine order, and is registered inside the lane. The
shares outside the lane are set per interface in ``sbt_lane_func.sdc``, from
flat timing of both levels, because the broadcast, candidate and level stream
ports have their top ends at the far end of the spine.

======================  ================================================  ==========  ========
interface               ports                                             outside     budget
======================  ================================================  ==========  ========
broadcast in            ``bc_valid``, ``bc_kind``, ``bc_data``            72%         639.9 ps
candidate in            ``cand_valid``, ``cand_data``                     72%         639.9 ps
level stream in         ``out_ready``                                     72%         639.9 ps
select in               ``sel_valid``, ``sel_data``                       75%         666.6 ps
every functional out    ``bc_free``, ``cand_ready``, ``cost_*``,          80%         711.0 ps
                        ``out_valid``, ``out_data``, ``out_last``
reset                   ``rst_n`` in                                      60%         533.3 ps
scan enable             ``scan_en`` in                                    held at 0
scan data               ``scan_in`` in, ``scan_out`` out                  hold only
======================  ================================================  ==========  ========

The percentages are of the 888.8 ps period. Every lane output drives 10 fF,
and every lane input is driven by a BUFx2_ASAP7_75t_R. In ``shift`` every lane port
has 60% of the 10 ns period outside. The sign-off command judges each level
against its own budgets and does not compare them. Flat timing of the final
layouts of both levels (``make own-flat``) tests the split and gives its
figures.

Clock
-----

``clk`` runs at 888.8 ps (1.125 GHz) in ``func`` and at 10 ns (100 MHz) in
``shift``, with 25 ps of setup and 8 ps of hold uncertainty in both modes. It
is timed at the slow corner (SS, 0.63 V, 100 C) for setup and at every corner
for hold. There is no generated or divided clock and no clock-domain crossing.
Cell and net delays are derated by 5%, and the SRAM cells by 10%. The setup
and hold slack of each level at each corner comes from its sign-off run on the
final layout (``make signoff``).

Each level has its own clock tree from its ``clk`` pin, and the lanes' ``clk``
pins are leaves of the top's tree. SRAM clock pins are leaves of the register
tree. Every unit that idles has an ICG cell behind the ``clock_gate`` wrapper,
with its test enable on ``scan_en``, and so has every SRAM clock pin, enabled
by its port's own enable. The memory gates are inside the block and change
nothing at its ports: in ``shift`` they are open like every other gate, and
SRAM contents are not kept across scan as before. The insertion delay from the top's
``clk`` pin and the skew of each level come from the clock report of the
final layouts (``make own-clocks``).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it is timed as a data
input with the budget above, so a chip reset must be synchronized to ``clk``
before the pin. The minimum reset length is 4 cycles of ``clk``. The port
registers take ``rst_n`` from the pin, and the reset is registered once at
the top and once more at each lane's boundary. The interface specification
(section Reset) gives the cycles in which ``cu_ready``, ``res_valid`` and
``lvl_valid`` are held low and the first cycle in which a beat is accepted.

Registers and SRAMs have no defined state at power-up, so the block must be
reset before use. A reset loses every packet, CU, record and level packet in
flight and sets the configuration and rate tables to zero, so a configuration
packet must come before the first CU. SRAM contents are not cleared.

Scan chains and test mode
-------------------------

Every flip-flop is a scan flip-flop (SDFH), the spare flip-flops included. The
block has 36 chains, from ``scan_in`` on the west edge to ``scan_out`` on the
east edge. Chain ``8k + i`` runs through lane ``k`` alone, from the lane's
``scan_in[i]`` to its ``scan_out[i]``, so each lane has eight. Chains 32 to 35
hold the top's flip-flops. The chains are stitched by placement, and each is
within 10% of its level's mean length. The chain lengths come from the scan
check of the final netlists (``make own-scan``), which also shifts each chain
in simulation.

Shift runs with ``scan_en`` held at 1 and ``clk`` at 100 MHz, and every clock
gate is open through its test enable. Both modes hold ``scan_en`` constant, so
no timing check covers a change of ``scan_en``, and no at-speed capture mode is
constrained. No test patterns have been generated for the block, and its fault
coverage is not known.

Supplies and power grid
-----------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``, and no
power switch, level shifter or isolation cell. The top's supply pins are its
M7 straps, 0.544 um wide at a pitch of 10.8 um over the whole die, and the
chip's grid joins them from above. The top's LEF obstructs M1 to M7 over the
whole outline, so the chip can route over the block on M8 and above. The
outline of each level is the size given in its LEF.

=========  ===========================================================================
level      grid
=========  ===========================================================================
lane       M1 and M2 rails on the rows, M5 straps 0.12 um wide at a pitch of 2.7 um,
           which cross the SRAMs' M4 supply stripes and are the lane's supply pins
top        M1 and M2 rails, M5 straps in the top's own rows at 5.4 um, M6 straps
           0.288 um wide at 5.4 um and M7 straps at 10.8 um over the whole die
lane join  M6 straps 0.576 um wide at 5.4 um over each lane, joined to the lane's M5
           pins below and to the top's M7 straps above
=========  ===========================================================================

The cuts between M6 and M7 are placed at a pitch of 0.08 um, because the
default cuts stand closer than the kit's V6 spacing.

IR drop and power
-----------------

The static drop limit of 2% of the supply on each rail is shared between the
levels, because their drops add. The lane has 1.0%, counted from its M5 pins.
The top has 1.0%, counted from its M7 pins with each lane's current fed in at
the middle of the lane's M5 pins. Both shares count from the supply
pins of their level, so the drop in the chip's grid up to the top's M7 pins is
not part of them. The drop of each level on the final layouts comes from the
sign-off runs of both levels (``make signoff``, check ``ir``).

The analysis takes the power of each SRAM from the specification: 1.0 mW for
each fakeram_256x128, 0.7 mW for each fakeram7_64x256 and 0.4 mW for each
fakeregfile. The block's power on the workload comes from the sign-off run of
the top, whose figure includes the lanes.

The workload power of each level at each corner below comes from
``scripts/power_corners.py`` on the sign-off runs ``lane_s14`` and
``top_s15``, with the activity and extraction of those runs, and the block
counts the four lanes. Its typical figures equal the sign-off command's
within 0.01 mW. The memories have typical views only, so their share is the same at
every corner. Every figure is an estimate on the abstract memory models,
whose Liberty charges a full access's clock energy on every edge of an
enabled clock pin, where a compiled memory would charge less.

======  ===============  ===============
corner  lane (mW)        block (mW)
======  ===============  ===============
SS      12.89            59.08
TT      14.04            64.29
FF      16.16            74.06
======  ===============  ===============

Hand-off views
--------------

``make handoff`` builds both revisions of both levels and collects their views
in ``build/handoff/a0`` and ``build/handoff/a1``, one folder a level. The
target fails, and leaves no folder for the revision, when a view is missing
or is not of its level and corner.

=========================  ==========================================================================
file                       content
=========================  ==========================================================================
``LEVEL.gds``              final layout. The top's holds each lane's layout and the kit's cells as
                           instances. The SRAMs are empty cells under their master names, because the
                           kit has no layout for its SRAM models.
``LEVEL.lef``              abstract: outline, pins and supply pins, and obstructions over every layer
                           that the level uses
``LEVEL_slow.lib``         timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``      timing view at TT, 0.7 V, 25 C
``LEVEL_fast.lib``         timing view at FF, 0.77 V, 0 C
``LEVEL.v``                final netlist with scan chains, spares and fill cells, without taps or
                           supply connections. The top's instantiates ``sbt_lane``.
``LEVEL.spef``             parasitics of the final layout from the flow's extraction
``LEVEL_func.sdc``         constraints of the functional mode
``LEVEL_shift.sdc``        constraints of the scan shift mode
``SHA256SUMS``             checksums of the files above
=========================  ==========================================================================

Each timing view is written from the final layout and its extraction in a
session of its own, with one corner's cell libraries loaded, and from the
functional constraints without their driving cells, which would otherwise be
counted into every arc. Each of the top's views is written with the lane's
view of the same corner.

The kit's SRAM models (fakeram_256x128, fakeram7_64x256, fakeregfile_128x64
and fakeregfile_64x64) have one Liberty view, at TT, 0.7 V and 25 C, that
serves every corner. The following figures rest on it and are estimates:

- the setup and hold slack of every path that starts or ends at an SRAM pin,
  at every corner and at both levels, and so each level's worst slack where
  such a path is the worst
- the SRAM power, which the analysis takes from the specification, and the IR
  drop and workload power that include it

The timing views of both levels do not rest on the SRAM views. Every port is
registered next to its pin, so no arc of a view passes through an SRAM.

Revisions A0 and A1
-------------------

Revision A1 adds two changes that await the customer's tuning approval. It
reconnects spare cells in metal only, so no cell is added or moved, the base
layers (everything below M1) are identical to A0's, and the clock tree is
frozen. Each change is a script on the routed A0 database, with the RTL change
as a patch, proved equivalent to the patched RTL and signed off again
(``make a1``). The timing, drop and power figures of A1 come from the sign-off
runs of its two configurations.

==========================  ======================================  ======================================
item                        A0                                      A1
==========================  ======================================  ======================================
quarter candidates (4-7)    rate term as configured                 rate term doubled before it enters the
                                                                    trellis cost
record bit 63               reserved, always 0                      sticky saturation flag
lane ``cost_sat`` at top    unconnected                             sets the flag
ports, outline, pins        as listed above                         the same
cells and placement         with unused spares                      the same, spares reconnected
sign-off configuration      ``sbt_lane``, ``sbt_rdo``               ``sbt_lane_a1``, ``sbt_rdo_a1``, with
                                                                    the same limits
hand-off views              ``build/handoff/a0``                    ``build/handoff/a1``
==========================  ======================================  ======================================

In each lane the rate term is doubled through the lambda that the quantizer
takes for each candidate. Its register is 17 bits wide, and bit 16 loads 0 in
A0. A1 puts a 2:1 select of about 20 gates in front of it, which takes twice
lambda for a quarter candidate. Quarter candidates therefore cost more in A1
wherever their rate term is not zero, and a record or level packet can differ
from A0's for the same input.

At the top, bit 63 of the record is a register that loads 0 with every record
in A0. A1 rewires its input through a spare flip-flop and its OR and AND
gates. That flip-flop is set when any lane's ``cost_sat`` is high with
``cost_valid`` and is cleared only by reset. Bit 63 takes its value whenever a
record is loaded, so it stays fixed while the record waits for ``res_ready``.
The interface specification, in its section Revision A1, specifies the
flag at the ports.

Revision A0 carries spares of at least 3% of the cell area at each level
(3.54% in the lane and 3.58% at the top on the final layouts):
inverters, buffers, NAND2, NOR2, AO22, XOR2 and scan flip-flops, the
flip-flops on clock leaves and chains. Every standard-cell site of a lane lies
within 15 um of a spare of each type. Extra spares cluster near the lambda
register in each lane and near ``decide`` at the top, and spare buffers and
inverters stand every 100 um along the spine. The spare flip-flops are on the
chains already, so the chains are the same in both revisions. A1 uses 20
spares in each lane and 18 at the top. The spare check was not run on the A1
layouts. The XOR of each A1 GDS against A0's finds no difference on any layer
below M1.
