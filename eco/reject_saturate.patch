diff -u a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -406,12 +406,28 @@
    * - STATUS
      - 7:3
      - 0
-     - jobs rejected since the core reset, modulo 32, at the last capture
+     - jobs rejected since the core reset, at the last capture, as the
+       revision table below gives
    * - STATUS
      - 2:0
      - 4
      - the core's copy of CFG after the last capture
 
+The reject count in STATUS depends on the revision of the block. Revision
+1.3 is revision 1.2 changed in the metal layers only, and no register of the
+block gives its revision.
+
+.. list-table:: STATUS bits 7:3 by revision
+   :header-rows: 1
+
+   * - revision
+     - reject count
+   * - 1.2
+     - jobs rejected since the core reset, modulo 32, so that 32 rejections
+       read as 0
+   * - 1.3
+     - jobs rejected since the core reset, held at 31 once 31 is reached
+
 The core captures CFG into its copy within four ``clk`` cycles after the
 ``ring_clk`` edge of each ``ring_upd``, within four cycles after its own reset
 ends, and within four cycles after the ring reset ends. It also takes the
diff -u a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -193,8 +193,9 @@
    * - ``ring_dout``
      - 0x04 throughout a ring reset; RING1 after every shift, starting from
        RING0 at 0x00 after a ring reset; STATUS from the third ``ring_clk``
-       edge after each capture (the fourth after a core reset); in test mode,
-       RING1 after every shift on ``clk``
+       edge after each capture (the fourth after a core reset), with the
+       ``job_err`` pulses since the core reset counted up to 31 and held
+       there; in test mode, RING1 after every shift on ``clk``
    * - all of the above
      - ``job_ready``, ``est_ready``, ``resp_valid``, ``gram_ack``,
        ``gram_valid``, ``job_err`` and ``resp_last`` low, and ``resp_tag``
@@ -290,8 +291,14 @@
        0), and ``ring_rst_n`` held with ``ring_upd`` high while one slot
        starts and finishes at shift 4
      - R1
+   * - ``+test=reject_hold``
+     - 40 jobs of N = 0, each rejected and followed by its set, and an update
+       after each one, so that STATUS is read at every count from 1 to 40
+       (32 rejections read as 31, not 0); a slot once the count holds; a core
+       reset, two more rejections and an update, which read 2
+     -
 
-All nine runs together take about 3 s of simulation on the RTL.
+All ten runs together take about 3 s of simulation on the RTL.
 
 Slot rate
 ---------
@@ -328,11 +335,12 @@
 Mutants
 -------
 
-The sign-off command's coverage and mutant checks ran on the RTL with the tag
-outputs and the ring-reset capture, with the nine runs above (``signoff run
---only lock,design,bench,coverage,mutants``). Coverage was 99.6% of lines and
+The sign-off command's coverage and mutant checks ran on the RTL of revision
+1.3 with the ten runs above (``signoff run --only
+lock,design,bench,coverage,mutants``). Coverage was 99.6% of lines and
 99.1% of branches. The mutant check caught 29 of 30 mutants over all modules
-and 19 of 20 in control logic, and two survived.
+and 19 of 20 in control logic, and two survived, the same two as in revision
+1.2.
 
 The first survivor inverts the value that the core's STATUS toggle rests at
 while the core sees a ring reset (1 instead of 0 in ``u_cfg_ring``). The ring
diff -u a/model/burgee_model.py b/model/burgee_model.py
--- a/model/burgee_model.py
+++ b/model/burgee_model.py
@@ -3,6 +3,7 @@
 TAPS = 16
 ANTENNAS = 2
 DEFAULT_SHIFT = 4
+REJECT_LIMIT = 31
 
 
 def parity(value):
@@ -270,7 +271,7 @@
         self.status = self.make_status()
 
     def make_status(self):
-        return ((self.rejects & 31) << 3) | (self.core_cfg & 7)
+        return (min(self.rejects, REJECT_LIMIT) << 3) | (self.core_cfg & 7)
 
     def capture(self):
         self.core_cfg = self.ring_cfg
diff -u a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -404,7 +404,7 @@
     case.job(bm.job_frame(14, [(8, 1)], 0x5555))
     case.wait_idle()
 
-    # reject count wraps at 32
+    # reject count holds at 31
     for count in range(20):
         tag = 12 + count
         rejected(tag & 15, [header(tag, 0, 0)])
@@ -414,6 +414,31 @@
     return case
 
 
+def case_reject_hold():
+    case = Case("reject_hold", "reject count held at 31, STATUS read after every rejection")
+    rng = random.Random(19)
+
+    def rejected(tag):
+        case.job(raw_job([bm.header_word(tag, 0, 0)]))
+        case.est(bm.estimate_frame(tag, random_taps(rng, 50)))
+
+    for count in range(1, 41):
+        rejected(count & 15)
+        case.ring_upd(count & 7)
+
+    # a slot after the count holds, then the count from a core reset
+    case.job(bm.job_frame(9, [(16, 5)], 0x3C5A))
+    case.est(bm.estimate_frame(9, random_taps(rng, 900)))
+    case.wait_idle()
+    case.core_reset(hold=4)
+    case.wait_cycles(60)
+    for tag in (10, 11):
+        rejected(tag)
+    case.ring_upd(5)
+    case.wait_idle()
+    return case
+
+
 def case_core_reset():
     case = Case("core_reset", "core reset alone in mid-job, mid-set and mid-slot")
     rng = random.Random(5)
@@ -650,7 +675,7 @@
 
 
 CASES = [case_workload, case_sf_mix, case_reject, case_core_reset, case_ring, case_pages, case_collide,
-         case_tags, case_ring_hold]
+         case_tags, case_ring_hold, case_reject_hold]
 
 
 def main():
diff -u a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -225,6 +225,18 @@
     assert model.status == 4
 
 
+def test_reject_count_holds():
+    model = bm.Burgee()
+    for count in range(1, 41):
+        feed_job(model, [(bm.header_word(count & 15, 0, 0), True)])
+        feed_set(model, bm.estimate_frame(count & 15, one_tap((10, 0))))
+        model.ring_update(3)
+        assert model.status == (min(count, 31) << 3) | 3, count
+    model.core_reset()
+    model.ring_update(3)
+    assert model.status == 3
+
+
 if __name__ == "__main__":
     failed = 0
     for name, function in sorted(globals().items()):
diff -u a/rtl/job_intake.v b/rtl/job_intake.v
--- a/rtl/job_intake.v
+++ b/rtl/job_intake.v
@@ -162,7 +162,7 @@
     end else begin
       job_ready_q <= ~(job_end | (job_known & ~release_job));
       job_err_q <= reject_now;
-      reject_total <= reject_total + {4'd0, job_err_q};
+      reject_total <= reject_total + {4'd0, job_err_q & ~&reject_total};
       word_check <= code_word;
       end_check <= job_end;
       check_index <= word_index;
diff -u a/tb/burgee_smg_tb.sv b/tb/burgee_smg_tb.sv
--- a/tb/burgee_smg_tb.sv
+++ b/tb/burgee_smg_tb.sv
@@ -15,6 +15,8 @@
   // the goal is 3,465 cycles scaled to six elements
   localparam int SLOT_GOAL = 3465 * 6 / PE_COUNT;
   localparam int NEVER = 32'h7fffffff;
+  // STATUS holds the reject count at 31
+  localparam int REJECT_LIMIT = 31;
   localparam real RING_OFFSET = 13.3;
 
   localparam logic [7:0] REC_JOB = 8'h01;
@@ -347,7 +349,8 @@
     err_expected = err_head != err_tail && err_edge[err_head % 64] == cycle;
     if (err_expected) begin
       err_head++;
-      rejects++;
+      if (rejects < REJECT_LIMIT)
+        rejects++;
     end
     if (job_err !== err_expected)
       fail($sformatf("job_err is %b, expected %b", job_err, err_expected));
