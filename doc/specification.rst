Paysandu-SBT specification
==========================

Paysandu-SBT evaluates the sub-block transform (SBT) candidates of one luma
coding unit (CU) of a VVC inter encoder and returns the cheapest one in
rate-distortion cost. The top level ``sbt_rdo`` parses a stream of packets,
forms the residual of each CU, broadcasts it to four identical hardened lanes
``sbt_lane`` and hands each lane candidate descriptors. A lane transforms the
kept region of its candidate, quantizes it with four-state dependent
quantization, and returns a cost. The top compares the costs against the
full-block cost sent with the CU, emits a 64-bit result record and streams the
levels and reconstructed residual of the winner.

The design runs on one clock ``clk`` at 1.125 GHz (888.8 ps) at the slow
corner (SS, 0.63 V, 100 C). Ports, registers and packet layouts are tabled in
the interface specification (``doc/interface.rst``). This document gives the
arithmetic that the reference model and the RTL share bit for bit.

Notation
--------

``>>`` is an arithmetic shift right, ``clip16(x)`` limits ``x`` to
[-32768, 32767], ``sat(x, n)`` limits an unsigned value to ``2**n - 1``, and
``l(N)`` is ``log2(N)``. Integer division rounds towards zero only where it is
written as ``//`` on non-negative values.

CU sizes and candidates
-----------------------

A CU has a width ``W`` and height ``H`` of 8, 16 or 32 each. Samples are
10-bit values, and the residual is ``orig - pred`` (11-bit signed).

The eight candidates are numbered as follows. The kept region starts at
``(x0, y0)`` and is ``w`` wide and ``h`` tall.

===  =======================  ==================  ========  ========  ===========  ===========
#    split                    kept region          x0        y0        horizontal   vertical
===  =======================  ==================  ========  ========  ===========  ===========
0    half vertical, pos 0     W/2 x H              0         0         DCT-VIII     DST-VII
1    half vertical, pos 1     W/2 x H              W/2       0         DST-VII      DST-VII
2    half horizontal, pos 0   W x H/2              0         0         DST-VII      DCT-VIII
3    half horizontal, pos 1   W x H/2              0         H/2       DST-VII      DST-VII
4    quarter vertical, 0      W/4 x H              0         0         DCT-VIII     DST-VII
5    quarter vertical, 1      W/4 x H              3W/4      0         DST-VII      DST-VII
6    quarter horizontal, 0    W x H/4              0         0         DST-VII      DCT-VIII
7    quarter horizontal, 1    W x H/4              0         3H/4      DST-VII      DST-VII
===  =======================  ==================  ========  ========  ===========  ===========

A half split needs the split dimension to be at least 8, which every CU size
meets, and a quarter split at least 16. The valid set of a CU is the
configured candidate mask ANDed with these size rules. The kernels follow
H.266 (VVC), clause 8.7.4, for SBT.

Kernels
-------

The DST-VII kernel of length ``N`` (4, 8, 16 or 32) is built from the ``N``
magnitudes ``a[1..N]`` of its first row, typed in from H.266 (VVC),
clause 8.7.4.5:

====  ==================================================================================================================
N     a[1..N]
====  ==================================================================================================================
4     29 55 74 84
8     17 32 46 60 71 78 85 86
16    8 17 25 33 40 48 55 62 68 73 77 81 85 87 88 88
32    4 9 13 17 21 26 30 34 38 42 46 50 53 56 60 63 66 68 72 74 77 78 80 82 84 85 86 87 88 89 90 90
====  ==================================================================================================================

For row ``k`` and column ``n`` (both from 0), let ``x = (2k + 1)(n + 1) mod
(4N + 2)``. If ``x < 2N + 1`` the sign is positive, else ``x`` is reduced by
``2N + 1`` and the sign is negative. The magnitude index is ``m = x`` when
``x <= N`` and ``m = 2N + 1 - x`` otherwise, and ``DST7[k][n] = sign * a[m]``,
with ``a[0] = 0``. The DCT-VIII kernel is
``DCT8[k][n] = (-1)**k * DST7[k][N - 1 - n]``. Each magnitude lies within one
of ``round(64 sqrt(N) sqrt(4 / (2N + 1)) sin(pi m / (2N + 1)))``, which the
model's tests check.

Forward transform
-----------------

The kept region is transformed in two passes. Pass 1 runs along the longer
dimension of the region, or horizontally when both are equal, so that a
32-point transform always comes first and at most 256 intermediate values reach
the transpose memory. Let ``N1`` be the length along pass 1 and ``N2`` the
other length, ``K1 = min(N1, 16)`` and ``K2 = min(N2, 16)``. Outputs of a
32-point transform beyond the 16th are zero and are never computed.

Pass 1, for each vector ``j`` in ``0..N2-1`` and output ``k`` in ``0..K1-1``::

    s1 = l(N1) + 1
    Y[j][k] = clip16((sum(T1[k][n] * X_j[n] for n < N1) + (1 << (s1 - 1))) >> s1)

``X_j[n]`` is the residual at ``(x0 + n, y0 + j)`` when pass 1 is horizontal
and at ``(x0 + j, y0 + n)`` when it is vertical. Pass 2, for each ``u1`` in
``0..K1-1`` and ``k`` in ``0..K2-1``::

    s2 = l(N2) + 6
    C[u1][k] = clip16((sum(T2[k][n] * Y[n][u1] for n < N2) + (1 << (s2 - 1))) >> s2)

``T1`` and ``T2`` are the kernels of the two directions from the candidate
table. With these shifts the forward transform is the inverse of clause 8.7.4
to within rounding. The kept coefficient block is ``Kw = min(w, 16)`` wide and
``Kh = min(h, 16)`` tall, and ``C[u1][u2]`` sits at ``(x, y) = (u1, u2)`` when
pass 1 is horizontal and at ``(u2, u1)`` when it is vertical. Its raster
index is ``y * Kw + x``.

Trellis order
-------------

The quantizer visits the ``Nc = K1 * K2`` coefficients in descending
``(u1, u2)`` order: ``u1`` from ``K1 - 1`` down to 0 and, for each, ``u2`` from
``K2 - 1`` down to 0. Step ``i`` of the trellis takes the ``i``-th coefficient
of that order. The order is the one in which pass 2 produces coefficients, so
the trellis runs while pass 2 is still working.

Quantization candidates
-----------------------

The configuration gives ``QP`` (0 to 63), ``lambda`` (16 bits), the cost shift
``cshift`` (0 to 15) and the rate tables. With ``per = QP // 6`` and
``rem = QP mod 6``::

    QS = [26214, 23302, 20560, 18396, 16384, 14564][rem]
    LS = [40, 45, 51, 57, 64, 72][rem]
    delta = LS << per
    recon(t) = (t * delta + 16) >> 5

For a coefficient ``C`` let ``a = min(|C|, 32767)`` and
``t0 = (a * QS) >> (15 + per)``. Quantizer Q0 reconstructs level magnitude
``m`` at ``t = 2m``, and quantizer Q1 at ``t = 2m - 1`` for ``m >= 1`` and
``t = 0`` for ``m = 0``. Each quantizer offers two consecutive magnitudes,
one of each parity::

    mlo(Q0) = t0 >> 1
    mlo(Q1) = (t0 + 1) >> 1
    m(q, p) = mlo(q) if (mlo(q) & 1) == p else mlo(q) + 1

The level is ``m`` with the sign of ``C``, and positive when ``C`` is 0.

Branch metrics
--------------

For each quantizer ``q`` and parity ``p``, with ``m = m(q, p)`` and ``t`` its
reconstruction index::

    err = a - recon(t)
    D   = (err * err << (l(N1) + l(N2))) >> 10
    R   = rate[q][min(m, 15)] + (8 * (m - 15) if m > 15 else 0)
    L   = (lambda * R) >> 4
    bm(q, p) = min((D + L) >> cshift, 65535)

``D`` is the coefficient error scaled to the sample domain, so the cost unit is
one squared sample step shifted right by ``cshift``. ``rate[q][m]`` is an
8-bit entry of the configured table in 1/16 bit. All four branch metrics are
formed at every step, whether or not their states are reachable. One whose
value before the limit exceeds 65535 is clipped, which sets the candidate's
saturation flag.

Revision A1 doubles ``R`` for quarter candidates (4 to 7). Because
``(lambda * 2R) >> 4 = (2 lambda * R) >> 4``, the change is made on the
lambda that the quantizer takes for each candidate. That register is 17 bits
wide, bit 16 loads 0 in revision A0 and is kept, and the multiplier takes all
17 bits. The path into the register has at least 100 ps of setup slack at the
slow corner, so that A1 can put a 2:1 select of about 20 gates in front of it.

Trellis
-------

The state after each step is one of four. State ``s`` uses quantizer
``q = s >> 1``. A level of parity ``p`` moves the state as follows.

======  ==========  ==========
state   p = 0       p = 1
======  ==========  ==========
0       0           2
1       2           0
2       1           3
3       3           1
======  ==========  ==========

Each state therefore has two predecessors, listed lower state first:
state 0 from (0, p=0) and (1, p=1), state 1 from (2, 0) and (3, 1), state 2
from (0, 1) and (1, 0), and state 3 from (2, 1) and (3, 0). The trellis starts
in state 0. The path metrics ``pm`` are relative and fit 20 bits signed::

    pm[-1] = [0, INF, INF, INF]            with INF = 1 << 18
    r[i]   = 0                              for i < 2
    r[i]   = min(pm[i-2]) - r[i-1]          for i >= 2
    pm[i][s'] = min over its two predecessors (s, p) of pm[i-1][s] + bm_i(s >> 1, p) - r[i]

A tie keeps the lower predecessor. The decision bit ``d[i][s']`` is 1 when the
higher predecessor is kept. ``r[i]`` comes from registers two steps behind the
loop, so the loop itself is two additions, a subtraction of the two sums and a
select. Because ``sum(r[0..i]) = min(true[i-2])``, every reachable path metric
lies in [0, 2 * 65535] and the unreachable ones stay below ``2**19``. The
offset register ``O = sat(sum(r), 32)`` keeps what was subtracted.

After the last step the end state ``s*`` is the one with the least
``pm[Nc-1]``, the lower state on ties, and the trellis cost is
``O + pm[Nc-1][s*]``.

Cost
----

The descriptor carries the energy of the kept region ``E_kept`` and of the
remainder ``E_rem``, both sums of squared residuals. The lane sums the energy
of the kept coefficients in the sample domain and adds back what the zeroed
32-point outputs held::

    E_kc = (sum(C * C for every kept coefficient) << (l(N1) + l(N2))) >> 10
    Z    = max(E_kept - E_kc, 0)
    cost = sat(O + pm[Nc-1][s*] + ((E_rem + Z) >> cshift), 32)

``cost_sat`` is set when a branch metric was clipped, when ``O`` saturated or
when ``cost`` saturated.

Traceback and level store
-------------------------

The traceback walks from ``s*`` at step ``Nc - 1`` back to step 0. At step
``i`` with state ``s'``, the decision bit gives the predecessor ``(s, p)``,
the level is ``m(s >> 1, p)`` with the sign of the coefficient, and the
quantizer ``s >> 1`` is kept beside the level for reconstruction. The levels
are written to ``u_lvl`` at their raster index.

A lane keeps in ``u_lvl`` the cheapest of its own candidates of one CU,
compared by ``(cost, candidate)``, so that the choice does not depend on the
order in which candidates arrive. A candidate that does not beat the held one
skips the traceback.

Decision
--------

The winner of a CU is the least ``(cost, candidate)`` over its valid set. The
full block wins when its cost is less than or equal to the winner's cost, or
when the valid set is empty. A CU whose full block wins has a record and no
level packet.

Reconstruction
--------------

The winning lane dequantizes each level with its own quantizer and the CU's
QP::

    t = 2m (Q0), 2m - 1 (Q1, m >= 1), 0 (m = 0)
    d = clip16(sign * recon(t))

and applies the inverse transform of H.266 (VVC), clause 8.7.4.1, with
``nonZeroW = Kw`` and ``nonZeroH = Kh``: the vertical transform of each of the
``Kw`` columns, ``g = clip16((e + 64) >> 7)``, the horizontal transform of each
row, and ``res = (r + 512) >> 10`` for a bit depth of 10. The inverse kernels
are the transposes of the forward ones. The level packet carries the low 16
bits of ``res``, which holds every value that a 10-bit residual can give.

The quantizer's step does not scale with the kept region as in H.266 (VVC),
clause 8.7.3, and the trellis order is not the scan order of H.266, so an
H.266 decoder does not rebuild the residual from the levels at the CU's QP.

Energies
--------

The top accumulates the squared residual of each quarter strip in both
directions: four column strips ``V0..V3`` of ``W/4`` columns and four row
strips ``H0..H3`` of ``H/4`` rows. The kept energy of candidates 0 to 7 is
``V0+V1``, ``V2+V3``, ``H0+H1``, ``H2+H3``, ``V0``, ``V3``, ``H0`` and ``H3``,
and the remainder is the total energy less the kept energy. Every energy fits
31 bits.

Packets
-------

A packet is a run of 256-bit beats on ``cu_`` closed by ``cu_last``. Its
first beat is a header whose field ``type`` selects a configuration packet or
a CU packet. Layouts are in the interface specification.

A configuration packet sets QP, lambda, the cost shift and the candidate mask,
and, when its header says so, carries a second beat with the rate tables. The
values take effect at its last beat. QP, lambda, shift and mask are copied
into a CU's slot when the CU's header is accepted, so a change applies from
the next CU on, without draining the lanes. A rate-table beat waits, with
``cu_ready`` low, until every earlier CU has left the CU buffer and every lane
is idle, and is then broadcast. After reset every configuration value and
every table entry is zero, so no candidate is valid until a configuration
packet arrives.

A CU packet has a header beat, ``W * H / 16`` beats of original samples and
then as many of prediction samples, 16 per beat in raster order.

A packet is malformed when its type is not 0 or 1, a width or height code is
3, or ``cu_last`` is not on exactly the beat that the header implies. A
malformed packet is dropped up to and including its ``cu_last`` beat. It
changes no configuration and produces no record, and the stream goes on with
the next packet.

Flow of a CU
------------

``cu_in`` writes the CU into one of two slots of the CU buffer. ``dispatch``
takes complete CUs in arrival order. When every lane has a free residual
buffer and ``decide`` has a free record slot, it broadcasts the CU header
and the residual, 16 samples every two cycles, while accumulating the strip
energies. A CU with an empty valid set is not broadcast, and ``decide``
produces its record at once. ``dispatch`` then issues the descriptors of the
valid candidates, halves first and in candidate order, each to the
lowest-numbered lane that is ready, and finally broadcasts an end-of-candidates
beat with the slot tag. Descriptors of one CU are all issued before any of the
next.

A lane frees a residual buffer once it has seen the end-of-candidates beat of
that buffer's CU and has finished reading the buffer for every candidate it
took. A lane that took no candidate of a CU frees the buffer at the
end-of-candidates beat.

``decide`` sends each record as soon as the last cost of its CU has arrived,
so records can leave out of CU order. Each record carries the CU's tag. Level
packets leave in CU order. When a CU is decided, every lane that returned a
cost for it receives ``sel_``, to emit for the winner and to release for the
others.

Lane scheduling
---------------

A lane starts a candidate only when its transform engine is idle, no emit is
pending, and ``u_lvl`` is free or holds a candidate of the same CU. Every
candidate that starts can then finish its traceback without waiting for an
emit, and an emit never waits for a candidate that waits for it. Because
``dispatch`` issues a CU's descriptors before any later CU's, the oldest
undecided CU always has all its candidates started or able to start.

An emit streams the header beat and the levels, runs the vertical inverse
pass from ``u_lvl`` into ``u_trp1``, frees ``u_lvl``, and runs the horizontal
pass, streaming the reconstructed residual. Forward work resumes after the
emit.

Two enables of the lane save power and change no output. They are active only
in the cycles below, and the lane's assertions check both rules in simulation.

=====================  ===============================================================
enable                 active
=====================  ===============================================================
``u_lvl`` read         one cycle for each level that the emit streams, and one cycle
                       for each level that the vertical inverse pass fetches, both
                       while the emit is busy
emit clock gate        the cycle in which the lane controller starts an emit, every
                       cycle until the emit has sent its last beat and is idle
                       again, and every reset cycle
=====================  ===============================================================

The traceback only writes ``u_lvl``, and the cost comparison uses the held
registers, so ``u_lvl`` is never read outside an emit and its output holds
between reads. In scan shift the test enable opens the emit clock gate like
every other gate.

The trellis keeps its per-step record (``t0``, the sign and the four decision
bits, 20 bits) in ``u_trp1``, two steps a word: step ``i`` in word
``i >> 1``, at bits 19:0 when ``i`` is even and bits 51:32 when it is odd.
The emit uses ``u_trp1`` only while no candidate can run, so the two uses
never meet. The trellis of a candidate takes its first coefficient only after
the traceback of the previous candidate has read the whole record. An emit
and a release both wait until the traceback of that CU has ended, so a
released traceback never writes ``u_lvl`` after it has passed to another
CU.

Throughput
----------

The transform engine has ``N_MULT`` multipliers and computes ``N_MULT``
outputs of one vector at a time, one input sample per cycle. With
``N_MULT = 8`` a 16x16 CU needs 4 x 3,072 multiply-accumulates for its half
candidates and 4 x 1,280 for its quarters. Each lane takes one half and one
quarter. The trellis follows pass 2 and adds only its pipeline. The bench
measures ``cu16_cycles`` for a 16x16 CU packet with all eight candidates
valid, with every lane idle at the start and no back-pressure, counted in
rising edges from the one that accepts the last beat to the one that takes the
record, both included. This includes the broadcast, which the plan's figure
leaves out.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The port registers at the
top take ``rst_n`` straight from the pin. Internally the reset is registered
once at the top and once more at each lane's boundary. Control registers are
reset and datapath registers are not, and the reset is ORed into the enable of
every unit's clock gate so that gated units see it. The memory gates take no
reset (see Clocking). The minimum reset length is 4
cycles. The interface specification gives the cycles in which the port
handshakes are held off. SRAM contents
are not cleared, and every packet, CU, record and level packet in flight is
lost.

Clocking
--------

There is one clock, ``clk``, with no divided or generated clock, so the design
has no clock-domain crossing. Each level has its own clock tree from its
``clk`` pin. The SRAM clock pins are leaves of the register tree and are not
balanced on a separate macro tree. Clock gates are ICG cells behind the
``clock_gate`` wrapper, one for each unit that idles, with the test enable on
``scan_en``. The scan shift mode runs the same clock at 10 ns with
``scan_en`` held high.

=================  ========  ===========  ==========
mode               period    uncertainty  scan_en
=================  ========  ===========  ==========
``func``           888.8 ps  25 ps setup  0
                               8 ps hold
``shift``          10 ns     25 ps setup  1
                               8 ps hold
=================  ========  ===========  ==========

Memory clocks
~~~~~~~~~~~~~

Every memory clock pin has a clock gate of its own inside the memory's
wrapper, enabled by the enable of that pin's port, so that a memory sees a
clock edge only in a cycle in which the port is accessed. The enable also
stays on the memory's own enable pin, and every memory model ignores an edge
with its enable low, so the gated memories read and write the same words in
the same cycles as ungated ones would.

==========================  ============  =========  ========================================
memory                      wrapper       clock pin  gate enable
==========================  ============  =========  ========================================
``u_res0``, ``u_res1``      ``sram_res``  ``clk``    ``ce``, a write or a read of that buffer
``u_trp0``, ``u_trp1``      ``rf_trp``    ``rclk``   ``ren``
                                          ``wclk``   ``wen``
``u_lvl``                   ``rf_lvl``    ``rclk``   ``ren``
                                          ``wclk``   ``wen``
``u_cub0``, ``u_cub1``      ``sram_cub``  ``clk``    ``ce``
``u_ofifo0``, ``u_ofifo1``  ``rf_trp``    ``rclk``   ``ren``
                                          ``wclk``   ``wen``
==========================  ============  =========  ========================================

An access at rising edge ``n`` has its enable formed in the cycle before
``n``, as before gating. The gate latches the enable while ``clk`` is low and
passes edge ``n`` when it is high. The gate and the memory pin's own clock
buffer take about two tree buffers' delay, so the gate's clock pin hangs one
level of the register tree above the input of the nearest leaf buffer. The
memory pin then arrives with the flip-flops, as it did before gating, and a
late memory pin does not set the insertion delay of the lane's timing view,
against which the top balances its own tree. The gate's clock pin arrives
about two tree buffers earlier than the flip-flops.

=========================  ==============  ==============  ==============  ==============
clock arrival against the  lane, SS        lane, FF        top, SS         top, FF
level's mean flip-flop
=========================  ==============  ==============  ==============  ==============
memory pins, release 1.1   +2 to +17 ps    +3 to +15 ps    +4 to +11 ps    +1 to +9 ps
memory pins, gated         -5 to +11 ps    -3 to +6 ps     -9 to +2 ps     -7 to -3 ps
gates' clock pins          -82 to -68 ps                   -87 to -76 ps
=========================  ==============  ==============  ==============  ==============

The enable must settle a gate setup before the gate's clock pin, so it has
about two tree buffers less than a flip-flop's input (at least 186 ps of
slack remains on the routed lane and 121 ps at the top). The memory paths keep
the timing of release 1.1. The figures are from the routed levels with
propagated clocks and the layout's own extraction.

The memory gates take no reset, because memories are not cleared and a
memory needs no edge to reset. Every memory enable comes from control
registers or from a port handshake that reset holds off. Accesses that were
under way can go on until those registers clear, which is at the third edge
after ``rst_n`` is sampled low in a lane and at the second at the top. From
then to the end of reset every memory is idle with its clock stopped. A read
in the first cycle after reset has its enable high in that cycle, and the gate
passes that edge like any other.

A read output holds until the next read, which ``u_lvl`` relies on between the
reads of an emit. Without a read the read clock stops, and the output holds
exactly as it does with the clock running and the enable low.

The read and write clocks of a 1R1W memory are gated apart and can arrive a
few picoseconds apart. A read and a write of the same word in one cycle would
then depend on that skew, so the design must not issue one. Each memory keeps
the rule for its own reason.

============================  ==============================================
memory                        why a read never meets a write of its word
============================  ==============================================
``u_ofifo0``, ``u_ofifo1``    The write address leads the read address by the
                              FIFO's count. A read needs a count above 0, and a
                              write is refused at a count of 128.
``u_lvl``                     It is read only by an emit and written only by a
                              traceback, and the lane scheduling rules never
                              run the two together.
``u_trp0``, ``u_trp1``        A pass reads a word only after the pass before
                              has written all of it. The second pass starts
                              with fewer values left to write than it has
                              inputs, and each of them goes to the last word
                              of one of its vectors, which is read from the
                              vector's fourth input from the end on. Pass 1
                              writes each group from its highest output down,
                              because pass 2 reads the highest vector first.
============================  ==============================================

After the first reset, the lane asserts that a transpose memory never reads
and writes one word in a cycle and that ``u_lvl`` is never read and written in
one cycle, and the top asserts the rule for the output FIFO.

In scan shift, ``scan_en`` opens every memory gate like the other gates, so
the memories see every edge and take whatever their enables say, as they did
before gating. Memory contents are not kept across scan. When ``scan_en``
falls, each gate returns to its enable at the next low phase of ``clk``.

The wrappers assert that at every rising edge of a gated memory clock with
``scan_en`` low the port's enable is high, so that a gate that stays open,
which changes only power, is still caught in simulation. An edge from 0 to
an unknown value, which a gate gives before the first reset while its enable
is still unknown, is not checked.

Every flip-flop is a scan flip-flop. The chains are stitched by placement
after a first global placement: eight chains a lane on ``scan_in[7:0]`` and
``scan_out[7:0]``, and four at the top on bits 32 to 35 of the top's scan
ports. Each chain is within 10% of its level's mean length.

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers: 400 ps
for the CU stream, 355 ps for the result record and 445 ps for the level
stream, in both directions of each handshake, and 400 ps for the reset and
scan ports in functional mode. In scan shift every port has 40% of the 10 ns
period. The lane's budgets are the project's own. Each lane port is
registered inside the lane, so the inside of a lane path holds only the
boundary register, its pin route and the clock offset between the levels,
and the top keeps most of the period for its launching or capturing logic
and the route along the spine. The share of the period outside the lane is
set per interface from flat timing of the final layouts:

==============================================  ==========  ===========
interface                                       inputs      outputs
==============================================  ==========  ===========
broadcast, candidate and level stream           72%         80%
cost and select                                 75%         80%
reset, and scan in scan shift                   60%         60%
==============================================  ==========  ===========

In the functional mode the scan data ports of both levels are not timed for
setup, since no flip-flop captures its scan input while ``scan_en`` is 0.
The derivation of these shares is in the constraints document.

Floorplan
---------

The four lanes stand in a row, west to east, north of a spine along the top's
south edge, all in R0 with their pins on their south edges facing the spine.
The channels between lanes are at most 10 um wide and hold no cells. The top
has a west column with ``u_cub0`` and ``u_cub1`` stacked, pin edges west,
facing the logic of ``cu_in`` and ``dispatch``. The spine carries the
broadcast and the lane interfaces, with ``decide`` at its east end. An east
column holds ``u_ofifo0`` and ``u_ofifo1`` with pin edges east, facing the
output logic and the east ports. The CU stream enters on the west edge, the
records and level stream leave on the east edge, and ``clk`` enters at the
centre of the south edge.

Inside a lane, ``u_res0`` and ``u_res1`` stack against the west edge from the
north edge down, ``u_res0`` mirrored (FN) and ``u_res1`` rotated (S), so that
both pin edges face east and meet at their shared edge. The multipliers sit
around ``u_trp0`` and ``u_trp1`` east of them, the quantizer lies between the
engine and ``u_lvl``, and ``u_lvl`` is near the ``out_`` pins. Every SRAM pin
edge has a channel for its hold buffers. Lane pins are on M3 and M5, grouped by
interface in spine order.

The lane outline follows from 56% utilization of the synthesized area, where
utilization counts standard cells with spares, taps, tree and repair buffers,
and macros, over the core. The macros of a lane take 3,908 um2 (two 33.25 x
46.8 um, two 8.36 x 33.6 um and one 8.36 x 28 um). The first outline, from
about 3,900 um2 of cells, was 83.5 x 167 um. Releases 1.0 and 1.1 derived
86.83 x 171.72 um (14,911 um2), and the outline is held there
(``DIE_AREA``), because the top's floorplan and the lane's pins are built
around it. The floorplan script still derives an outline from the synthesized
area and refuses a held one that would be less than 57% utilized. The memory
clock gates of release 1.2 raise the derived outline by one row pair, and the
held outline is 57.3% utilized at placement.

The top's outline is derived from its contents around four such lanes of
86.83 x 171.72 um. The lanes take 349.92 um of the width and 171.72 um of the
height, so the top's own area is the two columns, the spine and the channels.
Each part is sized as follows, with the cell areas of the placed top of
release 1.0 (1,046 um2 in the west column, 1,360 um2 in the spine and 420 um2
in the east column).

.. list-table::
   :header-rows: 1

   * - part
     - contents
     - size
     - set by
   * - channel
     - nothing: lane pins are on the south edge only, and the lanes' M5
       supply pins join the top's M6 straps over the lanes
     - 0.864 um, a halo of 0.432 um on each lane
     - the halo that keeps rows and taps out of the channel
   * - west column
     - ``u_cub0`` and ``u_cub1`` (16.72 x 84 um, 267 signal pins each on
       the west edge), ``cu_in`` and the read side of ``dispatch``, and 297
       west ports
     - 1.08 um margin, 10 um pin strip, 16.72 um memory, 2.16 um gap, 29.81 um
       in all
     - routing of the pin strip: with 8 um, 1,454 nets had to leave the strip
       beside ``u_cub1`` across 1,326 tracks, and global routing failed
   * - east column
     - ``u_ofifo0`` and ``u_ofifo1`` (8.36 x 33.6 um, stacked on the spine),
       the output stage, and 233 east ports
     - 2.16 um gap, 8.36 um memory, 8 um strip, 1.08 um margin, 19.87 um in
       all
     - the memory width and a strip for the port registers and the hold
       buffers of the memory pins; the column's rows stay below 20% full
   * - spine
     - ``decide``, the broadcast side of ``dispatch``, and the buses that run
       along it: the 259-wire broadcast to every lane and the 131-wire output
       stream of each lane to the east column
     - 12.42 um from the core edge to the lanes' foot, 13.5 um from the die
       edge
     - horizontal routing: under ``u_lane3`` about 650 wires cross on M2, M4
       and M6, and what does not fit climbs to M6 over the lanes

The die is then 399.60 x 186.30 um (74,445 um2), of which the top's own area
is 14,802 um2, about 45% of it taken by its cells and memories. The lanes set
most of the outline, and of the top's own parts the west pin strip and the
spine's routing set the rest. Of the other floorplans tried, one with an 8 um
west strip and an 11 um spine did not route, and one with a 14 um spine, a 6 um
east strip and narrower gaps (74,362 um2) routed with less congestion but with
less setup slack, so the 12 um spine was kept.

Layers and power
----------------

Lanes route on M1 to M5 and the top on M1 to M7. The lane grid has M1 and M2
rails and M5 straps at a pitch of 2.7 um that cross the SRAMs' M4 supply
stripes, with its supply pins on M5. The top grid adds M5 straps in its own
rows and M6 and M7 straps over the whole die, with M6 straps of its own over
the lanes that join the lanes' M5 pins, and its supply pins on M7. Each lane's
current enters the top's grid near the middle of the lane's M5 pins, so the
narrow strap pitch and the top's M6 straps at that height keep the drop of
both levels within their shares. The static drop of each rail is shared as 1.0% at the lane and 1.0% at
the top, 2% in all. Macro power is 1.0 mW for each fakeram_256x128, 0.7 mW
for each fakeram7_64x256 and 0.4 mW for each fakeregfile.

Cells and spares
----------------

RVT is the base library, with LVT and SLVT where timing needs them, and SLVT is
at most 28% of the cells at each level. Spares are at least 3% of the cell
area at each level: inverters, buffers, NAND2, NOR2, AO22, XOR2 and scan
flip-flops, the flip-flops on clock leaves and chains. Every standard-cell site
of a lane lies within 15 um of a spare of each type. Reach is measured over
the sites because macros hold none. Extra spares cluster near the quantizer's
lambda register in each lane and near ``decide`` at the top, and spare
buffers and inverters stand at most 100 um apart along the spine for the long
routes of revision A1. At the top the spare NAND2 and buffers are NAND2x2 and
BUFx4, because those routes run up to 120 um from them.

RTL freeze
----------

The RTL is frozen at commit 2307e40, with ``N_MULT`` at 4. A later change of
the RTL needs a reason from a report, a review finding or a failing test, and
is recorded in the design review or in ``runs/``.
