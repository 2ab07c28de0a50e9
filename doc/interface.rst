Paysandu-SBT interface
======================

``sbt_rdo`` has one clock, one reset, three valid/ready streams and the scan
ports. Every top port is registered next to its pin. The arithmetic behind
the fields is in the specification (``doc/specification.rst``).

Top ports
---------

=============  =====  =====  =====  ====================================================
port           dir    width  edge   function
=============  =====  =====  =====  ====================================================
``clk``        in     1      south  core clock, 888.8 ps
``rst_n``      in     1      west   synchronous reset, active low
``cu_valid``   in     1      west   CU stream beat valid
``cu_ready``   out    1      west   CU stream beat accepted when both are high
``cu_data``    in     256    west   packet beat
``cu_last``    in     1      west   last beat of a packet
``res_valid``  out    1      east   result record valid
``res_ready``  in     1      east   record accepted when both are high
``res_data``   out    64     east   result record
``lvl_valid``  out    1      east   level stream beat valid
``lvl_ready``  in     1      east   beat accepted when both are high
``lvl_data``   out    128    east   level packet beat
``lvl_last``   out    1      east   last beat of a level packet
``scan_en``    in     1      west   scan shift enable
``scan_in``    in     36     west   scan chain inputs, 8k to 8k+7 for lane k, 32 to 35 top
``scan_out``   out    36     east   scan chain outputs
=============  =====  =====  =====  ====================================================

A beat moves on a cycle's rising edge when valid and ready are both high. An
output's valid stays high, with its data unchanged, until the beat is taken.
The sender holds ``cu_valid`` and the beat until the beat is taken.
``cu_ready`` can fall for any number of cycles and does not wait for
``cu_valid``.

Packet header
-------------

Bits 1:0 of every packet's first beat give its type: 0 for a configuration
packet, 1 for a CU packet. Types 2 and 3 are malformed.

Configuration header
~~~~~~~~~~~~~~~~~~~~

=========  =======  ===========================================================
bits       field    meaning
=========  =======  ===========================================================
1:0        type     0
2          table    1 when a rate-table beat follows
8:3        qp       QP, 0 to 63
24:9       lambda   Lagrange multiplier per bit, in squared sample steps
28:25      cshift   cost shift
36:29      mask     candidate mask, bit c enables candidate c
255:37     --       ignored
=========  =======  ===========================================================

The packet is one beat long when ``table`` is 0 and two beats long when it is
1.

Rate-table beat
~~~~~~~~~~~~~~~

Entry ``rate[q][m]``, for quantizer ``q`` in 0..1 and magnitude ``m`` in
0..15, is the unsigned byte at bits ``128q + 8m + 7 : 128q + 8m``, in 1/16
bit.

CU header
~~~~~~~~~

=========  =======  ===========================================================
bits       field    meaning
=========  =======  ===========================================================
1:0        type     1
3:2        wcode    width: 0 for 8, 1 for 16, 2 for 32, 3 malformed
5:4        hcode    height, coded as the width
13:6       tag      CU tag, returned in the record and the level packet
45:14      full     cost of the full block, in cost units
255:46     --       ignored
=========  =======  ===========================================================

The header is followed by ``W * H / 16`` beats of original samples and as many
of prediction samples, in raster order. Sample ``i`` of a beat is bits
``16i + 9 : 16i``. Bits ``16i + 15 : 16i + 10`` are ignored.

Result record
-------------

=========  ==========  =======================================================
bits       field       meaning
=========  ==========  =======================================================
31:0       cost        cost of the winner, the full-block cost if it wins
35:32      winner      candidate 0 to 7, or 8 for the full block
43:36      valid       valid set of the CU
51:44      tag         CU tag
57:52      qp          QP of the CU
59:58      wcode       width code of the CU
61:60      hcode       height code of the CU
62         packet      1 when a level packet follows for this CU
63         saturated   0 in revision A0, the sticky saturation flag in revision A1
=========  ==========  =======================================================

A record leaves within 6 cycles of the cycle in which the last cost of its CU
is valid at a lane boundary, when ``res_ready`` is high. Records leave in the
order in which their CUs are decided, which can differ from the CU order, also
between CUs of one size and valid set. A CU with an empty valid set is decided
when ``dispatch`` reaches it. Up to four records, the one offered on
``res_data`` included, can wait for ``res_ready``.

Level packet
------------

Level packets leave in CU order, one for each CU whose winner is a candidate.
Beat 0 is a header. The levels of the kept coefficient block follow in raster
order, eight 16-bit signed values a beat with value ``i`` at bits
``16i + 15 : 16i``, then the reconstructed residual of the kept region in
raster order in the same layout. ``lvl_last`` marks the final beat.

==========  ==========  =====================================================
header bits field       meaning
==========  ==========  =====================================================
7:0         tag         CU tag
10:8        candidate   winning candidate
16:11       width       kept width ``w``
22:17       height      kept height ``h``
28:23       qp          QP of the CU
60:29       cost        cost of the winner
127:61      --          0
==========  ==========  =====================================================

A packet has ``1 + Kw * Kh / 8 + w * h / 8`` beats. The output FIFO holds 128
beats, so one packet of a 32x32 CU (97 beats) fits.

Shared resources
----------------

==================  ===============================  =============================================
resource            requests that meet               outcome
==================  ===============================  =============================================
CU buffer port      a ``cu_in`` write and a          the read wins, and ``cu_ready`` is low in that
                    ``dispatch`` read                cycle
CU buffer slots     a CU header with both slots      ``cu_ready`` stays low until a slot is free
                    full
rate table          a table beat and CUs in the      the beat waits until the CU buffer is empty
                    CU buffer or lanes               and every lane is idle
``u_lvl``           a traceback of a later CU and    the lane starts no candidate of the later CU
                    a held candidate                 until the held one is emitted or released
``u_lvl``           a traceback and an emit of the   the emit waits for the traceback
                    same CU
``u_trp1``          a trellis or traceback and an    never meet: an emit waits for the traceback,
                    emit                             and no candidate starts while an emit is
                                                     pending
transform engine    forward work and an emit         the emit waits for the end of the running
                                                     candidate, then runs before the next
output FIFO         two lanes with an emit           the lane of the older CU is taken first
records and         a record and a level packet of   free: each stream is ordered on its own
level packets       one CU
lane descriptors    several ready lanes              the lowest-numbered ready lane takes it
==================  ===============================  =============================================

Reset
-----

``rst_n`` low for at least 4 cycles resets the block. The outputs are
registered, so they fall at the first rising edge that samples ``rst_n`` low.
From then until the third rising edge after ``rst_n`` rises, ``cu_ready``,
``res_valid`` and ``lvl_valid`` are low, so no port accepts or offers a
transfer while the logic behind it is in reset. A beat that meets
``cu_ready`` at the first edge that samples ``rst_n`` low is not taken by the
input register, which is reset from the pin, and is lost with the rest of its
packet. ``cu_ready`` is high at the fourth rising edge after ``rst_n``
rises, so a beat offered then is accepted. A reset ends every packet, CU, record and level packet in flight and
sets the configuration and rate tables to zero, so a configuration packet must
come before the first CU that should have a valid candidate. SRAM contents are
not cleared. There is one clock domain, so there is no partial reset.

Revision A1
-----------

Revision A1 changes two things that are seen at the ports. Everything else in
this document holds for both revisions.

A quarter candidate (4 to 7) is evaluated with twice the configured lambda,
which doubles its rate term as the specification's branch metrics give. Its
cost and levels, and the winner of its CU, can therefore differ from revision
A0. The configured lambda stays a 16-bit field.

Bit 63 of the result record becomes a sticky saturation flag. A flag register
in ``decide`` is set at every rising edge at which a lane has ``cost_valid``
and ``cost_sat`` high, and is cleared at every rising edge at which the top's
reset register is low. A record copies that register when it is loaded into
the result port register, so it carries the flag when a saturated cost
reached the top at an earlier edge since the last reset. ``cost_sat`` is
high when a branch metric of the candidate was clipped, its offset saturated
or its cost saturated.

The rule has these consequences at the ports:

- The record of a CU with a saturated candidate has bit 63 set, because it is
  loaded at least two edges after the last cost of its CU.
- Every record that leaves after a record with bit 63 set also has it set,
  until the next reset.
- A record that is offered while no CU with a saturated candidate has had its
  last beat accepted since the last reset has bit 63 clear.
- Bit 63 does not change while a record waits for ``res_ready``.

A record of another CU that is loaded after the saturated cost arrived
carries the flag too, even when that CU came earlier in the stream. Which
record carries the flag first therefore depends on when the lanes return
their costs, and only the rules above are fixed.

Only a reset clears the flag. A cost that a lane returns before a reset
cannot set it after the reset, because the lanes are reset one cycle after
the top's reset register and released one cycle after it.

Lane ports
----------

Every lane port is on the lane's south edge and registered inside the lane.

================  =====  =====  =======================================================
port              dir    width  function
================  =====  =====  =======================================================
``clk``           in     1      core clock
``rst_n``         in     1      reset from the top's reset register
``bc_valid``      in     1      broadcast beat, no back-pressure
``bc_kind``       in     2      0 residual, 1 CU header, 2 rate table, 3 end of candidates
``bc_data``       in     256    beat
``bc_free``       out    1      the lane has a free residual buffer
``cand_valid``    in     1      descriptor valid
``cand_ready``    out    1      descriptor accepted when both are high
``cand_data``     in     69     descriptor
``cost_valid``    out    1      cost valid, one cycle a candidate
``cost_data``     out    37     cost
``cost_sat``      out    1      the cost saturated or a branch metric clipped
``sel_valid``     in     1      emit or release
``sel_data``      in     3      emit or release request
``out_valid``     out    1      level packet beat valid
``out_ready``     in     1      beat accepted when both are high
``out_data``      out    128    level packet beat
``out_last``      out    1      last beat
``scan_en``       in     1      scan shift enable
``scan_in``       in     8      chain inputs
``scan_out``      out    8      chain outputs
================  =====  =====  =======================================================

Broadcast beats
~~~~~~~~~~~~~~~

A CU header beat (``bc_kind`` 1) is followed by ``W * H / 16`` residual beats
(``bc_kind`` 0) with no other beat between them. Residual ``i`` of a beat is
the signed value at bits ``16i + 15 : 16i``.

=========  =======  ==================================
bits       field    CU header beat
=========  =======  ==================================
1:0        slot     slot tag
3:2        wcode    width code
5:4        hcode    height code
11:6       qp       QP
27:12      lambda   lambda
31:28      cshift   cost shift
39:32      valid    valid set
47:40      tag      CU tag
255:48     --       0
=========  =======  ==================================

A rate-table beat (``bc_kind`` 2) has the layout of the configuration's
rate-table beat. An end-of-candidates beat (``bc_kind`` 3) carries the slot
tag in bits 1:0.

Descriptor, cost and select
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==========  ======  ===============================
port     bits        field   meaning
=======  ==========  ======  ===============================
cand     2:0         cand    candidate
cand     4:3         slot    slot tag
cand     36:5        rem     remainder energy
cand     68:37       kept    kept-region energy
cost     2:0         cand    candidate
cost     4:3         slot    slot tag
cost     36:5        cost    cost
sel      1:0         slot    slot tag
sel      2           emit    1 to emit, 0 to release
=======  ==========  ======  ===============================

A lane takes one descriptor into its input register when ``cand_ready`` is
high. It answers each with exactly one cost. ``sel_`` names the slot whose
candidate the lane holds in ``u_lvl``.
