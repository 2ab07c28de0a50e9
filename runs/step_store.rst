Trellis step record in u_trp1
=============================

After the first synthesis the lane was 34,388 cells at four multipliers,
against an estimate of 26,000. The trellis step record took 9,685 of them:
256 steps of 20 bits (``t0``, sign and four decision bits) in flip-flops, with
a clock gate on each of the 256 rows. The record was moved into ``u_trp1``,
two steps a 64-bit word with the write mask. The emit's inverse transform
uses ``u_trp1`` only while no candidate can run, so a mux on its inputs,
selected by the quantizer path's busy register, serves both. Assertions in
``sbt_lane`` fail if both sides drive it in one cycle.

The change was reviewed from the requirements and the specification alone.
The review found that the plan lacked two rules that the RTL already kept: a
trellis must not write the record before the previous traceback has read it,
and a release must wait for its CU's traceback (C1 and C2 in the review
table). Both are now in the specification.

Synthesis of the lane at the slow corner, same script and settings, and
placement at the slow corner with ideal clocks:

=====================  ==========  ==========
figure                 flip-flops  ``u_trp1``
=====================  ==========  ==========
cells after synthesis  34,388      25,826
flip-flops             9,658       4,519
cell area (um2)        5,544.0     3,571.8
clock gates            260         4
placed cells           36,580      27,183
core (um)              97.2x194.4  84.7x170.6
placed setup WNS (ps)  +42.3       +26.1
=====================  ==========  ==========

The placed figures are from a run in a scratch folder of each version. The
flow's own placement of the committed change (bd910cd) gave a core of 84.2 x
170.1 um, 56.8% utilization and +38.9 ps.

Every testbench run gave the same cycle count before and after, so the
throughput is unchanged (``cu16_cycles`` 1196 at four multipliers, 598 scaled
to eight against the goal of 640). The lane's unit benches ran at four and at
eight multipliers. The top-level bench runs only at the committed four.
