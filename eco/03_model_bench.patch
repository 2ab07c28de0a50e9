--- a/model/sbt_model.py
+++ b/model/sbt_model.py
@@ -493,7 +493,6 @@
 def run_stream(beats, revision="A0", trace=None):
     qp = lam = cshift = mask = 0
     rate = [[0] * 16 for _ in range(2)]
-    sticky = False
     records, level_beats = [], []
 
     for packet in _split_packets(beats):
@@ -532,9 +531,11 @@
                 results[cand] = evaluate_candidate(
                     rows, cand, qp, candidate_lambda(lam, cand, revision), cshift, rate,
                     kept[cand], remainder[cand])
-                # bit 63 assumes that costs arrive in CU order, which the hardware does not keep.
-                # a bench can only require it set when the CU's own cost saturated, and never cleared.
-                sticky |= revision == "A1" and results[cand]["sat"]
+        own_sat = any(results[cand]["sat"] for cand in results)
+
+        # In revision A1 bit 63 also follows saturations of other CUs, at times that depend on
+        # the lanes' schedule. The model gives the part that is fixed: the CU's own saturation.
+        flag = revision == "A1" and own_sat
 
         # decision
         winner = None
@@ -545,7 +546,7 @@
         cost = full if winner is None else results[winner]["cost"]
         record = cost | ((8 if winner is None else winner) << 32) | (valid << 36) | (tag << 44) \
             | (qp << 52) | (wcode << 58) | (hcode << 60) | (int(winner is not None) << 62) \
-            | (int(sticky) << 63)
+            | (int(flag) << 63)
         records.append(record)
 
         packet_beats, residual = [], None
@@ -558,7 +559,7 @@
                 "cshift": cshift, "valid": valid, "full": full, "winner": winner,
                 "costs": {cand: results[cand]["cost"] for cand in results},
                 "sat": {cand: results[cand]["sat"] for cand in results},
-                "own_sat": any(results[cand]["sat"] for cand in results),
+                "own_sat": own_sat,
                 "kept": kept, "remainder": remainder, "record": record,
                 "level_beats": len(packet_beats), "recon": residual,
             })
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,6 +10,7 @@
 CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 SIZES = [(W, H) for W in (8, 16, 32) for H in (8, 16, 32)]
 NO_WIN = (1 << 32) - 1
+REVISION = "A1"
 
 RATE_SOFT = [[min(255, 8 + 36 * m) for m in range(16)],
              [min(255, 12 + 34 * m) for m in range(16)]]
@@ -29,6 +30,8 @@
         self.qp = self.lam = self.cshift = self.mask = 0
         self.rate = [[0] * 16 for _ in range(2)]
         self.noisy_bits = False
+        # the full-block costs of the A0 cases come from A0 costs, so that both revisions play the same stimuli
+        self.revision = "A0"
 
     def config(self, qp, lam, cshift, mask, rate=None):
         self.qp, self.lam, self.cshift, self.mask = qp, lam, cshift, mask
@@ -59,13 +62,21 @@
         self.tag = (self.tag + 1) & 0xFF
         return tag
 
-    def costs(self, rows):
+    def results(self, rows, revision=None, lam=None):
         W, H = len(rows[0]), len(rows)
         kept, remainder = model.candidate_energies(rows)
         valid = self.mask & model.size_mask(W, H)
-        return {cand: model.evaluate_candidate(rows, cand, self.qp, self.lam, self.cshift, self.rate,
-                                               kept[cand], remainder[cand])["cost"]
-                for cand in range(8) if valid >> cand & 1}
+        revision = revision or self.revision
+        results = {}
+        for cand in range(8):
+            if valid >> cand & 1:
+                lam_cand = model.candidate_lambda(self.lam, cand, revision) if lam is None else lam(cand)
+                results[cand] = model.evaluate_candidate(rows, cand, self.qp, lam_cand, self.cshift, self.rate,
+                                                         kept[cand], remainder[cand])
+        return results
+
+    def costs(self, rows):
+        return {cand: result["cost"] for cand, result in self.results(rows).items()}
 
     def cu(self, rows, full=None, factor=None):
         if full is None:
@@ -119,6 +130,17 @@
     return rows
 
 
+def patch_rows(rnd, W, H, amplitude, cand):
+    x0, y0, w, h, _, _ = model.kept_region(cand, W, H)
+    rows = [[0] * W for _ in range(H)]
+    slope_x, slope_y = rnd.uniform(-0.3, 0.3), rnd.uniform(-0.3, 0.3)
+    for y in range(h):
+        for x in range(w):
+            trend = amplitude * (0.5 + slope_x * x / w + slope_y * y / h)
+            rows[y0 + y][x0 + x] = clamp(int(trend) + rnd.randint(-2, 2))
+    return rows
+
+
 def smooth_rows(rnd, W, H, amplitude):
     a, b, c = rnd.uniform(-1, 1), rnd.uniform(-1, 1), rnd.uniform(-1, 1)
     return [[clamp(int(amplitude * (a * x / W + b * y / H + c * (x * y) / (W * H))) + rnd.randint(-2, 2))
@@ -408,6 +430,98 @@
     return stream
 
 
+def winner(results):
+    return min(results, key=lambda cand: (results[cand]["cost"], cand))
+
+
+def saturated(results):
+    return sorted(cand for cand in results if results[cand]["sat"])
+
+
+def draw(make_rows, accept, tries=200):
+    for _ in range(tries):
+        rows = make_rows()
+        if accept(rows):
+            return rows
+    raise AssertionError("no CU with the wanted property")
+
+
+def case_quarter_rate():
+    stream = Stream(1001, tag=0x30)
+    stream.revision = "A1"
+    rnd = stream.rnd
+
+    # a quarter wins in A0 and loses to another candidate once its rate term doubles
+    def quarter_loses(rows):
+        a0, a1 = stream.results(rows, "A0"), stream.results(rows, "A1")
+        return winner(a0) >= 4 and winner(a1) != winner(a0) and not saturated(a0) and not saturated(a1)
+
+    for cand, (W, H), qp in ((4, (16, 16), 26), (5, (32, 16), 21), (6, (16, 32), 30), (7, (32, 32), 34)):
+        stream.config(qp, 2 * lambda_for(qp), 1, 0xFF, RATE_SOFT if cand == 4 else None)
+        stream.cu(draw(lambda: region_rows(rnd, W, H, 60, cand=cand), quarter_loses), full=NO_WIN)
+
+    # a quarter wins in both revisions with other levels, because the trellis weighs rate more
+    def levels_change(rows):
+        a0, a1 = stream.results(rows, "A0"), stream.results(rows, "A1")
+        best = winner(a1)
+        return best >= 4 and winner(a0) == best and a0[best]["levels"] != a1[best]["levels"] \
+            and not saturated(a1)
+
+    stream.config(25, 4 * lambda_for(25), 1, 0xF0)
+    stream.cu(draw(lambda: region_rows(rnd, 16, 16, 250, rnd.choice([4, 5, 6, 7])), levels_change),
+              full=NO_WIN)
+
+    # lambda above 32767 sets bit 16 of the doubled lambda, which the cost must show
+    def uses_bit16(rows):
+        a1 = stream.results(rows, "A1")
+        cut = stream.results(rows, "A1", lam=lambda cand: (2 * stream.lam) & 0xFFFF)
+        best = winner(a1)
+        return not saturated(a1) and a1[best]["cost"] != cut[best]["cost"] and any(a1[best]["levels"])
+
+    stream.config(25, 37046, 6, 0xF0)
+    for W, H in ((16, 16), (32, 16)):
+        stream.cu(draw(lambda: region_rows(rnd, W, H, 600, rnd.choice([4, 5, 6, 7])), uses_bit16),
+                  full=NO_WIN)
+
+    # at a low lambda each quarter still wins a CU of eight candidates, so that its lane replaces the half it holds
+    def quarter_wins(rows):
+        a1 = stream.results(rows, "A1")
+        return winner(a1) == cand and not saturated(a1)
+
+    stream.config(37, 50, 3, 0xFF)
+    for W, H in ((16, 16), (32, 32), (16, 16)):
+        for cand in range(4, 8):
+            stream.cu(draw(lambda: patch_rows(rnd, W, H, 120, cand), quarter_wins), full=NO_WIN)
+    return stream
+
+
+def case_sticky():
+    stream = Stream(1102, tag=0x70)
+    stream.revision = "A1"
+    rnd = stream.rnd
+    flat = [[200] * 16, [200] * 16]
+
+    # at lambda 1000 no branch metric clips, at 4000 only a doubled one does
+    def clean(rows):
+        return not saturated(stream.results(rows, "A1"))
+
+    stream.config(30, 1000, 0, 0xFF, flat)
+    for W, H in ((16, 16), (8, 16)):
+        stream.cu(draw(lambda: noise_rows(rnd, W, H, 3), clean))
+
+    # one quarter candidate saturates, in one lane
+    def one_lane(rows):
+        return saturated(stream.results(rows, "A1")) == [4] and not saturated(stream.results(rows, "A0"))
+
+    stream.config(30, 4000, 0, 0x11)
+    stream.cu(draw(lambda: noise_rows(rnd, 16, 16, 3), one_lane))
+
+    stream.config(30, 1000, 0, 0xFF)
+    for W, H in ((16, 16), (16, 8), (8, 8), (16, 16)):
+        stream.cu(draw(lambda: noise_rows(rnd, W, H, 3), clean))
+    return stream
+
+
 CASES = {
     "workload": case_workload,
     "qp_change": case_qp_change,
@@ -420,6 +534,8 @@
     "large_levels": case_large_levels,
     "side32": case_side32,
     "side4": case_side4,
+    "quarter_rate": case_quarter_rate,
+    "sticky": case_sticky,
 }
 
 
@@ -442,7 +558,7 @@
 def write_case(name, folder):
     stream = CASES[name]()
     trace = []
-    records, level_beats = model.run_stream(stream.beats, trace=trace)
+    records, level_beats = model.run_stream(stream.beats, revision=REVISION, trace=trace)
     with open(os.path.join(folder, name + ".stim"), "w") as handle:
         for word, last in stream.beats:
             handle.write(f"{(int(last) << 256) | word:065x}\n")
--- a/model/test_sbt_model.py
+++ b/model/test_sbt_model.py
@@ -551,3 +551,44 @@
         assert a0[-1]["costs"][cand] == a1[-1]["costs"][cand]
     for cand in range(4, 8):
         assert a1[-1]["costs"][cand] > a0[-1]["costs"][cand]
+
+
+def test_candidate_lambda():
+    for cand in range(8):
+        assert model.candidate_lambda(65535, cand, "A0") == 65535
+        assert model.candidate_lambda(65535, cand, "A1") == (131070 if cand >= 4 else 65535)
+    assert model.candidate_lambda(65535, 7, "A1") < 1 << 17
+
+
+def test_revision_a1_branch_metrics_double_the_rate():
+    rnd = random.Random(43)
+    rate = typical_rate()
+    for _ in range(300):
+        c = rnd.randint(-4000, 4000)
+        qp, lam, cshift, lsum = rnd.randint(0, 63), rnd.randint(0, 65535), rnd.randint(0, 15), rnd.randint(4, 10)
+        metrics, mags, _ = model.branch_metrics(c, qp, model.candidate_lambda(lam, 5, "A1"), cshift, lsum, rate)
+        a = min(abs(c), 32767)
+        for q in range(2):
+            for p in range(2):
+                m = mags[q][p]
+                err = a - model.recon(model.recon_index(m, q), qp)
+                distortion = ((err * err) << lsum) >> 10
+                bits = 2 * (rate[q][min(m, 15)] + (8 * (m - 15) if m > 15 else 0))
+                assert metrics[q][p] == min((distortion + ((lam * bits) >> 4)) >> cshift, 65535)
+
+
+def test_revision_a1_flag_is_own_saturation():
+    rnd = random.Random(47)
+    rate = [[200] * 16, [200] * 16]
+    quiet = model.config_packet(30, 1000, 0, 0xFF, rate)
+    doubled = model.config_packet(30, 4000, 0, 0x11)
+    cus = [flat_cu(rnd, 16, 16, tag, 1 << 31, amplitude=3) for tag in range(3)]
+    stream = stream_of(quiet, cus[0], doubled, cus[1], quiet, cus[2])
+    a0_trace, a1_trace = [], []
+    a0, _ = model.run_stream(stream, trace=a0_trace)
+    a1, _ = model.run_stream(stream, revision="A1", trace=a1_trace)
+    assert [entry["own_sat"] for entry in a0_trace] == [False, False, False]
+    assert [entry["own_sat"] for entry in a1_trace] == [False, True, False]
+    assert [cand for cand, sat in a1_trace[1]["sat"].items() if sat] == [4]
+    assert [model.field(record, 63, 1) for record in a0] == [0, 0, 0]
+    assert [model.field(record, 63, 1) for record in a1] == [0, 1, 0]
--- a/tb/sbt_rdo_tb.sv
+++ b/tb/sbt_rdo_tb.sv
@@ -126,6 +126,13 @@
   int record_taken_cycle [RecordDepth];
   int reorder_max = 0;
 
+  // record bit 63, the sticky saturation flag
+  bit flag_seen = 1'b0;
+  int saturated_accepted = 0;
+  bit offer_may_flag = 1'b0;
+  int flags_set = 0;
+  int flags_clear = 0;
+
   // driver state
   bit driving = 1'b0;
   bit offering = 1'b0;
@@ -354,7 +361,7 @@
       record_level_base[record] = level;
       record_level_length[record] = 0;
       if (value[51:44] != header[13:6] || value[59:58] != header[3:2] || value[61:60] != header[5:4] ||
-          value[43:36] != (mask & size_rule(width, height)) || value[63]) begin
+          value[43:36] != (mask & size_rule(width, height))) begin
         finish_fail($sformatf("%s.rec line %0d does not fit the CU at stimulus line %0d: %s",
           case_name, record + 1, start + 1, record_fields(value)));
       end
@@ -407,6 +414,8 @@
     offering = 1'b0;
     res_pending = 1'b0;
     lvl_pending = 1'b0;
+    flag_seen = 1'b0;
+    saturated_accepted = 0;
     for (int i = 0; i < record_count; i++) begin
       record_seen[i] = 1'b0;
       record_accept_cycle[i] = -1;
@@ -420,6 +429,32 @@
   endfunction
 
   // scoreboards
+  // Bit 63 must be set in the record of a CU that saturated and in every record after one
+  // that had it, and must be clear while no saturating CU has been accepted since reset.
+  // Between the two, which record first carries it depends on when the lanes return costs.
+  function automatic void check_flag(int found, logic [63:0] value);
+    bit must;
+    bit may;
+    string reason;
+    must = expected_record[found][63] || flag_seen;
+    may = expected_record[found][63] || offer_may_flag;
+    if (expected_record[found][63]) reason = "its CU saturated";
+    else reason = "an earlier record since reset had it";
+    if (value[63] !== 1'b1 && must) begin
+      report_error($sformatf("record %0d (tag %02h) bit 63 is %b, expected 1: %s", found, value[51:44], value[63], reason));
+    end
+    if (value[63] !== 1'b0 && !may) begin
+      report_error($sformatf("record %0d (tag %02h) bit 63 is %b, expected 0: no saturating CU accepted since reset",
+        found, value[51:44], value[63]));
+    end
+    if (value[63] === 1'b1) begin
+      flag_seen = 1'b1;
+      flags_set++;
+    end else begin
+      flags_clear++;
+    end
+  endfunction
+
   function automatic void check_record(logic [63:0] value);
     int found;
     int older;
@@ -435,7 +470,6 @@
       end
     end
 
-    if (value[63] !== 1'b0) report_error($sformatf("record bit 63 is not 0: %016h", value));
     if (found < 0) begin
       report_error($sformatf("record with no outstanding CU of its tag: %016h (%s)", value, record_fields(value)));
       return;
@@ -444,7 +478,8 @@
       report_error($sformatf("record %0d (tag %02h) leaves before the last beat of its CU was accepted",
         found, value[51:44]));
     end
-    if (value !== expected_record[found][63:0]) begin
+    check_flag(found, value);
+    if (value[62:0] !== expected_record[found][62:0]) begin
       report_error($sformatf("record %0d (tag %02h) differs\n  expected %016h %s\n  got      %016h %s",
         found, value[51:44], expected_record[found][63:0], record_fields(expected_record[found][63:0]), value,
         record_fields(value)));
@@ -614,6 +649,9 @@
         lvl_pending_beat, sample_lvl_valid, {sample_lvl_last, sample_lvl_data}));
     end
 
+    // a new record offer may carry the flag only if a saturating CU was accepted before it
+    if (sample_res_valid === 1'b1 && !res_pending) offer_may_flag = saturated_accepted > 0;
+
     // handshakes at the next rising edge
     moved = 1'b0;
     if (cu_valid && sample_cu_ready !== 1'b1 && !quiet && !low_now) begin
@@ -634,6 +672,7 @@
       while (record_next_accept < record_count && record_last_beat[record_next_accept] < stimulus_next) record_next_accept++;
       if (record_next_accept < record_count && record_last_beat[record_next_accept] == stimulus_next) begin
         record_accept_cycle[record_next_accept] = cycle;
+        if (expected_record[record_next_accept][63]) saturated_accepted++;
       end
       stimulus_next++;
       total_beats++;
@@ -913,6 +952,40 @@
       report_error($sformatf("cu16_cycles %0d at %0d multipliers is over 640 scaled to eight", cu16_cycles, multipliers));
   endtask
 
+  // hold the stream before a CU until every earlier output has left, and after it until its record has
+  task automatic isolate_record(int target);
+    hold_at = record_header_beat[target];
+    while (!(stimulus_next == hold_at && records_matched == target && level_next == record_level_base[target])) tick();
+    hold_at = record_last_beat[target] + 1;
+    while (!record_seen[target]) tick();
+    hold_at = -1;
+  endtask
+
+  // the flag from the first saturating CU on, then cleared by a reset while records carry it
+  task automatic sticky_flag(string name);
+    int target;
+    load_case(name);
+    target = -1;
+    for (int i = 0; i < record_count; i++) begin
+      if (expected_record[i][63]) begin
+        target = i;
+        break;
+      end
+    end
+    if (target < 1 || target + 3 > record_count) finish_fail($sformatf("case %s has no saturating CU with records around it", name));
+
+    driving = 1'b0;
+    apply_reset(MinimumReset);
+    driving = 1'b1;
+    isolate_record(target);
+    arm_trigger(TriggerRecordOffered, target + 2, 0, $sformatf("record %0d offered after the flag was set", target + 2));
+    wait_trigger();
+    isolate_record(target);
+    run_to_end();
+    run_tail();
+    $display("case %s done at cycle %0d, saturating CU at record %0d", name, cycle, target);
+  endtask
+
   // pacing of a case: 0 full rate, 1 moderate, 2 sparse
   task automatic set_pacing(int pacing);
     case (pacing)
@@ -1012,6 +1085,11 @@
         resets_in_case("malformed", 1);
       end
       "reset_phases": reset_phases("qp_change");
+      "a1_cases": play_cases('{"quarter_rate", "sticky", "side32", "side4"}, 1'b1);
+      "sticky": begin
+        set_pacing(1);
+        sticky_flag("sticky");
+      end
       default: finish_fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1021,6 +1099,7 @@
       $display("first beat after a reset accepted in cycle %0d to %0d after rst_n rose", first_beat_min, first_beat_max);
     end
     $display("longest wait of an offered beat for cu_ready: %0d cycles", blocked_max);
+    $display("record bit 63 set in %0d records and clear in %0d", flags_set, flags_clear);
     $display("FIGURE cycles %0d", cycle);
     if (errors > 0) finish_fail("mismatches");
     $display("BENCH PASS");
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,9 +39,12 @@
 =========================  ====================================================================
 check                      rule
 =========================  ====================================================================
-record                     matched by tag to the oldest outstanding record of that tag, all
-                           64 bits equal, bit 63 zero, and not before its CU's last beat
-                           was accepted
+record                     matched by tag to the oldest outstanding record of that tag, bits
+                           62:0 equal, and not before its CU's last beat was accepted
+record bit 63              set when the case marks its CU as saturated or an earlier record
+                           since the last reset had it set, and clear when no CU marked as
+                           saturated had its last beat accepted since the last reset before
+                           the record was first offered
 level beat                 equal to the next expected beat, ``lvl_last`` included, in exact
                            order, and not before its CU's last beat was accepted
 offers held                a record or level beat not taken is still offered, unchanged, in
@@ -66,6 +69,11 @@
 interrupted stream then shows as a record with no outstanding tag, a level
 beat out of order, or an output after the last expected one.
 
+Outside the ``sticky`` run, a record of a CU without saturation that is
+offered after a saturating CU was accepted and before any record with bit 63
+set may have either value, because the bench cannot see when the lanes
+return their costs.
+
 Runs
 ----
 
@@ -87,14 +95,25 @@
 ``+test=resets +seed=8``                   the same at other points
 ``+test=reset_phases +seed=9``             resets of 4 cycles in qp_change, listed below
 ``+test=reset_phases +seed=10``            the same with another CU and level packet
-``+test=cases +seed=13 +case=side32``      side32 at moderate pacing
-``+test=cases +seed=14 +case=side4``       side4 at sparse pacing
+``+test=a1_cases +seed=11``                quarter_rate, sticky, side32 and side4, each at one of the three
+                                           pacings in turn
+``+test=sticky +seed=12``                  sticky at moderate pacing, with the saturating CU isolated, then a
+                                           reset while records carry the flag, and the case again
 =========================================  ===================================================================
 
 The three pacings are full rate (no idle cycle, both readies always high),
 moderate (20% idle cycles, readies high 70% of cycles) and sparse (40% idle
 cycles, readies high 40% of cycles). The seed shifts which case gets which.
-``+case=NAME`` plays one case alone in a ``cases`` run.
+``+case=NAME`` plays one case alone in a ``cases`` run. The sign-off command
+takes at most twelve runs, so side32 and side4, which revision A0 plays in
+runs of their own, are played in ``a1_cases``.
+
+The ``sticky`` run holds the stream before the first CU marked as saturated
+until every earlier record and level beat has left, and after it until its
+record has left. The records before it must then have bit 63 clear, and its
+own and every later record set. The reset comes when the second record after
+it is offered, and the case then plays again from its first beat, so the
+first records after the reset must have bit 63 clear again.
 
 The stall runs hold one output long enough for the output FIFO, the record
 slots and the CU buffer to fill, so that back-pressure must reach the CU
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -36,7 +36,13 @@
 
 Records can leave out of CU order, so a bench matches each one by its tag
 (bits 51:44), which is unique within a case. Level packets leave in CU order.
-Bit 63 of every record is 0, as in revision A0.
+
+The files describe revision A1. Bit 63 of an expected record is 1 when a
+candidate of its CU saturates. The record that first carries the sticky flag
+depends on when the lanes return their costs, so a bench checks bit 63 by the
+rule of the interface specification and uses this bit only for the CU's own
+saturation. The stimuli of the cases shared with revision A0 are unchanged,
+and only their expected records and level beats differ.
 
 Cases
 -----
@@ -114,4 +120,23 @@
     16x8, 8x32 and 32x8 CUs. The first twelve have every candidate of their
     size valid, the next four only the quarters (mask 0xF0) and the last four
     only the halves (mask 0x0F). Every full-block cost is 0xFFFFFFFF and
-    every winner has a nonzero level.
+    every winner has a nonzero level. In revision A1 the doubled rate term of
+    the quarters gives six of the first twelve CUs to halves without a side
+    of 4, while the lanes still evaluate every region of those CUs.
+
+``quarter_rate``
+    Four CUs, one for each quarter candidate, that the quarter wins in
+    revision A0 and another candidate wins in revision A1. Then, with only the
+    quarters valid, a 16x16 CU whose winning quarter has other levels in A1,
+    and two CUs at lambda 37046, whose doubled value needs bit 16, with costs
+    that differ when that bit is dropped. Last, twelve CUs of 16x16, 32x32 and again
+    16x16 with all eight candidates at lambda 50, each quarter winning one of
+    every four, so that each lane replaces a half that it holds with a cheaper
+    quarter. No branch metric is clipped.
+
+``sticky``
+    Seven small-residual CUs with flat rate tables of 200. At lambda 1000 no
+    branch metric clips. The third CU, under lambda 4000 with only candidates
+    0 and 4 valid, saturates in candidate 4 alone, because only its doubled
+    lambda clips, so the flag is set by one lane. Four more CUs at lambda 1000
+    follow, which must keep the flag.
--- a/designs/sbt_rdo.json
+++ b/designs/sbt_rdo.json
@@ -43,8 +43,8 @@
       "+test=resets +seed=8",
       "+test=reset_phases +seed=9",
       "+test=reset_phases +seed=10",
-      "+test=cases +seed=13 +case=side32",
-      "+test=cases +seed=14 +case=side4"
+      "+test=a1_cases +seed=11",
+      "+test=sticky +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/sbt_lane.json
+++ b/designs/sbt_lane.json
@@ -44,8 +44,8 @@
       "+test=resets +seed=8",
       "+test=reset_phases +seed=9",
       "+test=reset_phases +seed=10",
-      "+test=cases +seed=13 +case=side32",
-      "+test=cases +seed=14 +case=side4"
+      "+test=a1_cases +seed=11",
+      "+test=sticky +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
