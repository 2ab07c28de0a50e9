Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came later from a reading of the plan against the requirements.
Each finding below has its failing case, its severity, the fix that the plan
or the specification took, and the test or run that covers it. The column
"state" says whether that test or run exists and passes at the commit named in
the README.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - Lane 0 holds CU n's winner while ``lvl_ready`` is low, takes a candidate
       of CU n+1 and its traceback overwrites ``u_lvl``. Costs named only by
       candidate mix CUs of different sizes.
     - high
     - ``cost_data`` carries the slot tag, every lane that kept a candidate
       gets ``sel_``, and a lane starts no candidate of a later CU while
       ``u_lvl`` holds an earlier one.
     - bench runs ``backpressure`` and ``mixed_sizes``
     - passes
   * - R2
     - A 16x16 CU with +200 in its left half has a kept cost near 5.1 million.
       Renormalized 20-bit metrics lose it and the candidate wins on its
       remainder alone.
     - high
     - One cost unit set by ``cshift``, relative metrics with the
       renormalization folded into the branch metrics, and a 32-bit
       saturating offset register.
     - model test of relative against absolute metrics, bench run
       ``saturate``
     - passes
   * - R3
     - 32x32 CU, candidate 0, rows alternating +-40: most of the energy falls
       in zeroed 32-point outputs and SBT wrongly beats the full block.
     - high
     - The descriptor carries the kept energy and the lane adds
       ``max(E_kept - E_kc, 0)``.
     - model test, bench run ``zeroed32``
     - passes
   * - R4
     - Mask 0xF0 with an 8x8 CU, or mask 0: nothing is issued and ``decide``
       waits forever.
     - high
     - The valid set is formed from the header, an empty set skips the
       broadcast and gives a full-block record at once.
     - bench run ``empty_sets``
     - passes
   * - R5
     - With ``lvl_ready`` low, records and ``sel_`` keep forming and nothing
       bounds what waits in ``decide``.
     - high
     - A CU is broadcast only when ``decide`` has a free record slot.
     - bench run ``backpressure``
     - passes
   * - R6
     - Add, compare and select take about 0.82 ns at SS in RVT cells.
     - high
     - The loop is two additions, a difference and a select, built in LVT and
       SLVT, with no renormalization inside it.
     - placement timing of the lane, trellis loop reported by path
       (+58.6 ps, mostly LVT)
     - met at placement
   * - R7
     - The throughput figure counted only multiplies.
     - medium
     - The figure counts the trellis and latency, the trellis follows pass 2,
       halves go first.
     - bench figures ``cu16_cycles`` and ``multipliers``
     - passes
   * - R8
     - A QP change between CUs drains the lanes.
     - medium
     - QP, lambda, shift and mask travel with each CU, and only a rate-table
       change waits for idle lanes.
     - bench run ``qp_change``
     - passes
   * - R9
     - A reset edge loses a beat, gated units miss the reset, and the
       configuration has no reset value.
     - medium
     - Port registers take ``rst_n`` from the pin, reset is ORed into every
       clock-gate enable, configuration resets to zero.
     - bench run ``resets``, four-state reset check
     - passes
   * - R10
     - Synthesis drops a constant bit-63 register, so A1 would wire the flag
       straight to the pin.
     - medium
     - Bit 63 is a kept register that loads 0 with each record.
     - bench checks bit 63 of every record, structure of the netlist
     - passes
   * - R11
     - Two 64x256 SRAMs stacked are 93.6 um tall, more than half the lane.
     - medium
     - Stack from the north edge, upper FN and lower S, pin edges east.
     - floorplan check of the lane
     - passes
   * - R12
     - The A1 saturation route of about 320 um has no repeaters.
     - medium
     - Spare buffers and inverters every 100 um along the spine, ``cost_sat``
       from a port register.
     - A1 sign-off, electrical
     - open, A1 not built
   * - R13
     - A point inside ``u_res0`` is 28 um from any cell site, so a 15 um reach
       over every lane point cannot hold.
     - low
     - Reach is measured over the standard-cell sites.
     - spare check of the lane
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - Mask with candidate 0 only: lanes that get no descriptor never free
       their residual buffer, and the third CU is never broadcast.
     - high
     - ``dispatch`` ends each CU's descriptors with an end-of-candidates beat,
       and a lane frees the buffer after it and after its own last read.
     - bench run ``mixed_sizes`` (single-candidate mask over many CUs)
     - passes
   * - S2
     - A lane holds CU0's half in ``u_lvl``, runs ahead into CU1, and its
       engine, trellis, traceback and emit wait on each other.
     - high
     - A lane starts a candidate only when ``u_lvl`` is free or holds the
       same CU and no emit is pending, so every started candidate finishes
       without an emit, and an emit runs between candidates.
     - bench runs ``mixed_sizes`` and ``backpressure``
     - passes
   * - S3
     - A configuration packet accepted while earlier CUs wait in the CU buffer
       changes their QP or rate tables.
     - high
     - The configuration is copied into the CU's slot when its header is
       accepted, and a rate-table beat waits until the CU buffer is empty and
       the lanes are idle.
     - bench run ``qp_change``
     - passes
   * - S4
     - Records in CU order break the 6-cycle record limit when an 8x8 CU
       follows a 32x32 one.
     - high
     - Records leave as soon as their CU is decided, carrying the CU tag,
       and only level packets keep CU order.
     - bench run ``mixed_sizes``, assertion in ``decide``
     - passes
   * - S5
     - The locked cycle goal scales the whole figure by ``N_MULT / 8``, so 9
       to 12 multipliers fail it although they are faster.
     - medium
     - The engine takes 4 or 8 multipliers, for which the scaled goal is
       sound. The goal itself is a locked limit and is not changed here.
     - bench figures
     - open, locked limit

Changes after the first synthesis
---------------------------------

The first synthesis gave 34,278 lane cells at four multipliers against an
estimate of 26,000, of which 9,685 held the trellis step record in flip-flops.
The record moved into ``u_trp1``, which the emit uses only while no candidate
can run. The change was reviewed in the same way, from the requirements and
the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - CU 16x8 with mask 0xFF at eight multipliers: lane 0 runs candidate 0
       (Nc 64) and then candidate 4. Without a rule, candidate 4's trellis
       writes words 0 to 8 of the record before candidate 0's traceback has
       read them, and the emitted levels are wrong while the record is right.
     - high
     - The trellis takes its first coefficient only after the previous
       traceback has read the whole record, with an assertion on every
       record write.
     - assertion in the lane, bench runs at four multipliers (at eight the
       bench is not run)
     - passes
   * - C2
     - A release that arrives while the traceback of its CU still runs frees
       ``u_lvl``, and a candidate of the next CU starts while the old
       traceback keeps writing ``u_lvl``.
     - medium
     - A release waits, as an emit does, until the traceback of its CU has
       ended.
     - assertion in the lane, bench runs ``stall_lvl`` and ``cases``
     - passes

Closure findings
----------------

These came from flat timing, the mutant run and the throughput run of the
closing layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - K1
     - In the functional mode the top's scan inputs carried 400 ps, and the
       chains of ``u_lane3`` cross about 420 um of the top unregistered. To
       meet them the east lanes' clocks were delayed, the four lane copies
       were clocked at 400, 411, 466 and 499 ps at SS, and 154 lane pins
       broke the 60% lane budgets.
     - medium
     - A setup false path from ``scan_in*`` and to ``scan_out*`` in the
       functional SDC of both levels, proved by the functional-mode
       equivalence; no lane clock offsets.
     - ``runs/scan_ports.rst``, flat timing, equivalence
     - passes
   * - K2
     - The lane's 60% outside share: the top's side of the broadcast to
       ``u_lane3`` needs 70% of the period, ``cand_ready`` and
       ``cost_valid`` up to 76%.
     - medium
     - Budgets per interface: inputs 72% (75% for select), outputs 80%,
       reset 60%.
     - flat timing with every pin held to its interface's share
     - passes
   * - K3
     - The read enable of ``u_lvl`` held high, or the emit clock gate held
       open, changes no output, so the mutants survive every bench run.
     - low
     - The specification states when each enable is active (a power rule),
       and lane assertions check it; each fails on its mutant in the bench.
       The RTL changed after freeze by assertion lines only, with a
       byte-identical netlist.
     - bench with the assertions; the sign-off command's mutant run reads
       the RTL without assertions, so both still survive there
     - listed
   * - K4
     - At eight multipliers the 16x16 CU takes 692 cycles, over the 640 of
       the plan: the quarter's second pass has four outputs a vector and
       uses four multipliers, and about 114 cycles of latency do not scale.
     - low
     - None in A0: ``N_MULT`` is 4, where the goal's scaled figure is 598.
       The figure is listed as open.
     - ``make bench-8`` (``runs/eight_multipliers.rst``)
     - open

Memory clock gating
-------------------

Release 1.2 gates every memory clock pin by its own port's enable, because
the memory Liberty charges a full access's clock energy on every edge of an
ungated pin. The plan was reviewed from the requirements and the plan alone
(P1 to P3), and the change to the specification's clocking section by a
reviewer who read only the specification and the change and worked through
a read in the first cycle after reset, a read and a write of one address in
one cycle, a held read output, scan shift and the return to functional mode,
and the gate enable's timing (P4 to P7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - P1
     - The clock-tree stage takes each memory clock pin off its net and hangs
       the memory on a buffer found from the leaves of the pin's old net.
       Behind a gate that net has no leaf, so the stage stops. One buffer a
       memory would also merge the separately gated read and write clocks,
       and an ICGx1 on a 25 fF pin gives about 220 ps of slew.
     - high
     - The gates' clock inputs leave the net while the tree is built and
       then hang one tree level above the nearest leaf buffer's input. Each
       gated memory pin has a clock buffer of its own behind its gate.
     - the clock-tree stage of both levels, and sign-off's electrical and
       clock checks
     - passes
   * - P2
     - Placement is timed with ideal clocks, so the gate's earlier clock, the
       memory pins' later clock and the memory inputs' hold (50 ps in the
       Liberty, lane hold +10.2 ps) read unchanged.
     - medium
     - Judged on the clock-tree database with propagated clocks, per memory
       pin (``flow/memory_clocks.tcl``), then sign-off at SS and FF.
     - ``runs/power.rst``, sign-off at both levels
     - passes
   * - P3
     - A rule "no enable while the clock is stopped" never fires on a gate
       that stays open. A ``u_lvl`` read gate held open costs about 2.9 mW
       and passes the bench.
     - medium
     - The wrappers assert that at every rising edge of a gated memory clock
       with ``scan_en`` low the port's enable is high.
     - bench with the assertions, and the mutant listed in ``tb/README.rst``
     - listed
   * - P4
     - Before the first reset the enables are unknown, so a gate's output
       goes from 0 to unknown, which is a rising edge, and the gated-clock
       assertion fires. The text also said that memories are idle through
       reset, but in a lane accesses go on until the control registers clear
       at the third edge.
     - medium
     - The assertion checks only an edge that ends at 1. The specification
       states that accesses can go on until the third edge of reset in a lane
       and the second at the top.
     - the bench's reset runs, which start from unknown state in the
       four-state simulator
     - passes
   * - P5
     - The Reset section said that reset is ORed into every clock-gate
       enable. A memory gate built to it would open in every reset cycle with
       its enable low, and fire the new assertion.
     - low
     - The Reset section now names the units' gates and excepts the memory
       gates.
     - the bench's reset runs with the assertions
     - passes
   * - P6
     - The rule that a read never meets a write of its word in a 1R1W memory
       rested on the bench alone. A FIFO that accepted a push while full and
       popping would read and write one word in one cycle.
     - medium
     - The specification gives each memory's reason: the output FIFO refuses
       a write at a count of 128 and reads only above 0, ``u_lvl`` is never
       read and written together, and a transpose pass reads a word only
       after the pass before has written it. The lane and the top assert
       each rule after the first reset.
     - bench with those assertions and ``a_fill_credit``, and its ``cases``
       entries at eight multipliers (``make bench-8-cases``)
     - passes
   * - P7
     - The 40 ps of the plan was applied to the memory pin, which moves only
       by the gate's delay, and no figure was given at FF for the memory
       inputs' hold.
     - low
     - The gate hangs one tree level higher, so that the memory pin arrives
       with the flip-flops. The specification gives the measured arrivals
       at SS and FF. Hung at the leaf's input, the memory pins came 38 to
       46 ps late and set the lane view's insertion delay, and the top's
       flip-flops were clocked 120 ps after the lanes' (``runs/power.rst``).
     - ``flow/memory_clocks.tcl`` on the clock-tree database
     - passes
