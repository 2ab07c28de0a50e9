Trellis loop at placement
=========================

The four-state add-compare-select loop is one cycle by architecture. From the
kit's slow-corner Liberty the plan expected about 0.82 ns in RVT cells, too
slow for the 864 ps left after setup uncertainty. The RTL therefore keeps the
loop to two additions, the difference of the two sums and a select, with the
renormalization two steps behind it, and synthesis picks the threshold of
each cell.

``flow/report_trellis.tcl`` reports the loop on the placed lane of bd910cd
(``make -f flow/stages.mk LEVEL=sbt_lane run SCRIPT=flow/report_trellis.tcl``),
at the slow corner with 5% derates, 25 ps uncertainty, estimated wires and
ideal clocks. The worst path from a path-metric register back to one::

  u_quant.u_trellis.path_metric[0][0]/QN (SDFHx1_ASAP7_75t_L)    80.1
  ...  eleven FAx1 carry stages, mostly LVT, two SLVT inverters
  u_quant.u_trellis.path_metric[0][15]/D (SDFHx1_ASAP7_75t_SL)  779.4
  library setup time                                            -25.8
  slack (MET)                                                    58.6

The worst path into the loop comes from a branch-metric register, with 52.7 ps
of slack. The loop is met at placement with about 7% of the period to spare,
mostly in LVT cells. Clock tree and routed parasitics are still to come, so
the figure is not a sign-off figure.
