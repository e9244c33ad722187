diff --git a/rtl/models/fakeregfile_32x46.v b/rtl/models/fakeregfile_32x46.v
index c0e0af0..13d837b 100644
--- a/rtl/models/fakeregfile_32x46.v
+++ b/rtl/models/fakeregfile_32x46.v
@@ -3,6 +3,10 @@
 // wmask_in selects the bits a write changes. rdata_out changes only on a read
 // (ren_in high) and holds its last value otherwise. A read of the word written
 // on the same edge returns the old word.
+// With +regfile_fault, the copy at u_checkpoint_store.u_regfile_high reads bit 45 of
+// row 31 inverted only while that row has taken exactly twenty writes. A BIST run
+// writes each word five times, so in the fourth run this is the last read of the
+// last March element at the last row, the last compare of the run.
 module fakeregfile_32x46 (
   output reg [45:0] rdata_out,
   input      [4:0]  raddr_in,
@@ -17,14 +21,42 @@ module fakeregfile_32x46 (
 
   reg [45:0] mem [0:31];
 
+  // Test fault
+  localparam FAULT_ROW    = 31;
+  localparam FAULT_BIT    = 45;
+  localparam FAULT_WRITES = 20;
+  string  fault_macro = "u_regfile_high";
+  string  path;
+  reg     fault_here = 1'b0;
+  integer writes = 0;
+
+  // Find the macro anywhere in the path
+  // A flattened netlist names the instance \u_checkpoint_store.u_regfile_high.u_macro.
+  initial begin
+    path = $sformatf("%m");
+    if ($test$plusargs("regfile_fault")) begin
+      for (int i = 0; i + fault_macro.len() <= path.len(); i++) begin
+        if (path.substr(i, i + fault_macro.len() - 1) == fault_macro)
+          fault_here = 1'b1;
+      end
+    end
+  end
+
   always @(posedge wclk) begin
-    if (wen_in)
+    if (wen_in) begin
       mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      if (waddr_in == FAULT_ROW)
+        writes <= writes + 1;
+    end
   end
 
   always @(posedge rclk) begin
-    if (ren_in)
-      rdata_out <= mem[raddr_in];
+    if (ren_in) begin
+      if (fault_here && writes == FAULT_WRITES && raddr_in == FAULT_ROW)
+        rdata_out <= mem[raddr_in] ^ (46'd1 << FAULT_BIT);
+      else
+        rdata_out <= mem[raddr_in];
+    end
   end
 
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index 20c215e..c0741e1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,18 +52,29 @@ What each run checks
        presented in the cycle after the last lane of a stream of six returns crosses the port. Returns one
        to four cycles after a branch, a frame marker or a call that orders no work must also take 6
        cycles.
-   * - ``+test=bist +sram_fault``
+   * - ``+test=bist +sram_fault +regfile_fault``
      - A full BIST run over APB with ``mbist_en`` high, a start ignored without ``mbist_en``, a setup write
        and an ignored start during the run, ``bist_cycles``, and the way out through a core reset. With
        ``+sram_fault`` the SRAM model of bank 5's high macro reads bit 33 of row 77 inverted after two runs,
        so a third run must report macro 11 at row 77, and a register stored in that slot (621) must return
-       with its NaT bit set and be named in ``PARITY_INFO``.
+       with its NaT bit set and be named in ``PARITY_INFO``. ``BIST_FAIL_MAP`` must read 0 before and during
+       the first run and after the two clean runs, bit 11 alone after the third, and 0 after the core reset.
+       A fourth run follows the third. Its map is read before the second group begins, 2,560 cycles after
+       the start, and must be 0 with ``BIST_STATUS[2]`` clear, because macro 11 is compared only in the
+       second group. With ``+regfile_fault`` the register file model of the high checkpoint macro reads bit
+       45 of row 31 inverted only while that row has had exactly 20 writes. A run writes each word five
+       times, so in the fourth run only the last read of the last March element fails, which is the last
+       compare of the run. Its result arrives after the last operation is issued, while the run drains. The
+       fourth run must end with the map at bits 11 and 17, and ``BIST_FAIL`` still naming macro 11 at row
+       77. Where the macro checks are bound, the fail-map cases described below follow the fourth run.
    * - ``+test=backpressure``
      - Random traffic with credits withheld, slow and held L2 responses and long stretches of
        ``wf_fill_ready`` low.
    * - ``+test=registers``
      - Reset values, read and write of every setup register, bit 7 of ``WF_SIZE``, RW1C and the first
-       protocol error code, a spill lane with no order, and ``pslverr`` on unmapped addresses. With eight
+       protocol error code, a spill lane with no order, and ``pslverr`` on unmapped addresses (0x07C among
+       them, which differs from ``BIST_FAIL_MAP`` only in address bit 6). Writes to ``BIST_FAIL_MAP``
+       complete without ``pslverr`` and leave it at 0. With eight
        spill orders held at the working file, a call and a frame marker that would order a ninth must be
        dropped whole with protocol error 2, leaving ``TOP_FE`` and ``TAGS`` as they were, and a return must
        still be taken. With sixteen fill orders held, a return that would order a seventeenth is dropped
@@ -227,6 +238,53 @@ that review that had only been measured in a copy of the testbench:
        work.
      - passes, 6 cycles; took 10 cycles on the RTL of release 1.0
 
+The cases of the BIST fail map (``tests/cases/fail_map_cases.svh``) run inside ``+test=bist +sram_fault
++regfile_fault`` after its fourth run, with cells planted by the macro checks. The bench of the sign-off
+configuration does not bind those checks, so there the run prints that it leaves the cases out, and the map
+is checked only on the cells of the two models, macro 11 in the third and fourth runs and macro 17 in the
+fourth. Every read of ``BIST_FAIL_MAP`` in the bench is a pair of reads with a read of
+``BIST_STATUS`` between them. Bits 31 to 18 must read 0, and ``BIST_STATUS[2]`` must be set when the first
+read is not 0 and clear when the second is 0. Outside a run both reads must agree and ``mbist_fail`` must
+follow the map. During a run the map may only gain bits. From the third run on, the SRAM model's cell adds
+macro 11 to every run. The register file model's cell fails in the fourth run only.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - case
+     - what it shows
+   * - ``fail_map_three_groups``
+     - Cells in macro 2 (bank 1, low), macro 11 (bank 5, high) and macro 17 (checkpoint, high). The map is
+       read throughout the run, and once it shows macro 2 without macro 17 a start is written, which must be
+       ignored: the map keeps its bits and the run keeps its length. At the end the map reads exactly bits
+       2, 11 and 17 and ``BIST_FAIL`` names macro 2 at row 40. Three more reads and writes of 0 and of ones
+       to 0x03C leave the map and ``BIST_FAIL`` as they were.
+   * - ``fail_map_last_compares``
+     - The next run, with cells in macros 6, 15 and 16 that stick only in the last March element, at the
+       last row, so each fails only the last compare of its group. The result of macro 16's compare, the last
+       of the run, arrives while the run drains. The map must read 0 early in the run, which shows the clear
+       at the start, and bits 6, 11, 15 and 16 at the end, with ``BIST_FAIL`` naming macro 6 at row 255.
+   * - ``fail_map_core_reset_in_run``
+     - A core reset with ``mbist_en`` high, once the map shows macro 2 in the first group. The map,
+       ``BIST_STATUS``, ``BIST_FAIL``, ``mbist_done`` and ``mbist_fail`` must then read 0.
+   * - ``fail_map_core_reset_at_fail``
+     - Five runs with the cell in macro 2, each cut by a core reset of 4 cycles placed one cycle later than
+       the one before, around the edge that sets ``mbist_fail``. The first reset whose run shows
+       ``mbist_fail`` must follow one that does not, so that one reset takes effect at the edge of the fail.
+       Every register must read 0 after each reset.
+   * - ``fail_map_run_after_resets``
+     - A run with no planted cell, whose map must read 0 early and only the model's macro 11 at the end.
+   * - ``fail_map_short_reset_at_fail``
+     - Five runs with the cell in macro 2, each cut by a core reset of one cycle placed one cycle later than
+       the one before, around the edge that sets ``mbist_fail``. A reset of four cycles clears the map at
+       its second edge whatever won at the first, so only a reset of one cycle shows that the reset wins
+       over a fail at the same edge. One reset of the sweep must meet that edge, and every register must
+       read 0 after each reset.
+   * - ``fail_map_short_reset_in_run``
+     - A run with the cell in macro 2, cut by a core reset of one cycle once the map reads bit 2. The map,
+       ``BIST_STATUS``, ``BIST_FAIL``, ``mbist_done`` and ``mbist_fail`` must then read 0.
+
 Every run also checks these rules in every cycle: a fill beat stays unchanged until it transfers, apart from
 commit bits that rise and lanes that a mispredict removes; nothing is offered while ``rse_ready`` is low; no
 request goes out without a request credit; at most 16 reads are outstanding; no more response credits come
@@ -272,10 +330,17 @@ The checks are:
        ``runs.txt`` reaches 10 active macros in this way, and each run prints its highest count.
    * - each rise of ``mbist_done``
      - Since the run started, every store macro has had 2,560 operations, 1,280 of them reads, and every
-       checkpoint macro 320, 160 of them reads.
+       checkpoint macro 320, 160 of them reads. A core reset also restarts the count, at the pin and inside
+       the core, and the core's reset cycles are not counted.
+   * - every cycle
+     - ``BIST_STATUS[2]`` (the BIST controller's fail flag) equals the fail map being not 0.
    * - with ``+fault_macro``
      - The planted cell is set to its stuck value just before every clock edge, after the macro's own write
        of the edge before.
+   * - with cells in ``planted_cells``
+     - The same for each cell that a case of the bench lists, from the operation of the run that the cell
+       names. A cell that waits for the 2,304 operations (288 in a checkpoint macro) before the last March
+       element fails only the last compare of its macro.
 
 An unknown enable fails the run in the four-state simulator. ``+macro_limit=N`` lowers the limit of 8, which
 only ``make test-acceptance`` uses.
@@ -300,13 +365,14 @@ repeats every run of that file for each mutant. Build both targets with the same
      - checks
    * - ``+test=bist_macros``
      - Two BIST runs over APB with no fault. Both must end with ``BIST_STATUS`` done and not failed,
-       ``mbist_fail`` low and ``BIST_FAIL[31]`` clear, and give every macro its whole march. The second run is
-       measured as ``bist_cycles`` and must take at most 6,500 cycles, as must the count in
-       ``BIST_STATUS[28:16]``. A short functional stretch follows the core reset that ends BIST mode.
+       ``mbist_fail`` low, ``BIST_FAIL[31]`` clear and ``BIST_FAIL_MAP`` at 0, and give every macro its
+       whole march. The second run is measured as ``bist_cycles`` and must take at most 6,500 cycles, as
+       must the count in ``BIST_STATUS[28:16]``. A short functional stretch follows the core reset that ends BIST mode.
    * - ``+test=bist_fault +fault_macro=N +fault_row=R +fault_bit=B +fault_value=V``, 18 runs
-     - One BIST run over a cell stuck at ``V``. ``mbist_fail`` and ``BIST_STATUS[2]`` must be set, and
-       ``BIST_FAIL`` must read valid, macro ``N`` and address ``R``. ``+expect_macro=M`` expects macro ``M``
-       instead.
+     - One BIST run over a cell stuck at ``V``. ``mbist_fail`` and ``BIST_STATUS[2]`` must be set,
+       ``BIST_FAIL`` must read valid, macro ``N`` and address ``R``, and ``BIST_FAIL_MAP`` must read bit ``N``
+       alone. ``+expect_macro=M`` expects macro ``M`` in ``BIST_FAIL`` instead, and the map check stays with
+       macro ``N``, so that such a run fails on ``BIST_FAIL`` alone.
    * - ``+test=latency_banks``
      - For each bank ``b``, calls of one register a frame move ``top_fe - 1`` into bank ``b``, so that the
        next return's highest register lies there. A return of 8 registers is then measured as
@@ -396,8 +462,9 @@ Not covered
 
 A parity error in the checkpoint store, ``l2_rsp_error`` on a beat that carries a collection word, protocol
 error 6, a 33rd live tag, and the scan chains are not exercised. The acceptance runs plant one stuck cell in
-each macro. Faults that couple two cells, and two failing macros in one run, are not planted, so the order
-in which ``BIST_FAIL`` picks the first failure is not checked. The runs are zero-delay simulations of the
+each macro. Faults that couple two cells are not planted, and failing macros of one run are planted only in
+different groups, so the order in which ``BIST_FAIL`` picks among macros that fail in the same cycle is not
+checked. Writes to ``BIST_FAIL_MAP`` are checked for the values 0, 0x3FFFF and all ones only. The runs are zero-delay simulations of the
 RTL, so the distance of a bank along the strip changes no latency in them. Timing sign-off covers that. In
 ``test_mode`` only the resets are checked, with the block idle. The hold rule for background fill is
 checked only through the data of the R12 case.
diff --git a/tb/rse_acceptance.svh b/tb/rse_acceptance.svh
index 28764d3..2f2d51c 100644
--- a/tb/rse_acceptance.svh
+++ b/tb/rse_acceptance.svh
@@ -62,6 +62,7 @@
     if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
       model.fail("mbist_done or mbist_fail still set after the core reset");
     apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after the core reset");
+    expect_fail_map(0, "after the core reset");
   endtask
 
   // BIST over every macro with no fault
@@ -80,6 +81,7 @@
     if (status[2:0] != 3'b010 || mbist_fail !== 1'b0)
       model.fail($sformatf("first BIST run did not pass: BIST_STATUS %h, mbist_fail %b", status, mbist_fail));
     apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after a passing run");
+    expect_fail_map(0, "after the first run");
 
     // Measure the second run between the edges of mbist_done
     $display("cycle %0d: second run measured at mbist_done", cycle);
@@ -100,6 +102,7 @@
     if (status[2:0] != 3'b010 || mbist_fail !== 1'b0)
       model.fail($sformatf("second BIST run did not pass: BIST_STATUS %h, mbist_fail %b", status, mbist_fail));
     apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after a passing run");
+    expect_fail_map(0, "after the second run");
 
     leave_bist();
     call_chain(40);
@@ -112,7 +115,7 @@
   // BIST over one failing cell
 
   task automatic test_bist_fault();
-    logic [31:0] status, fail_info;
+    logic [31:0] status, fail_info, map;
     int port_cycles, macro, row, expected_macro;
     if (macro_checks_missing())
       return;
@@ -134,11 +137,16 @@
     if (status[2:0] != 3'b110)
       model.fail($sformatf("BIST_STATUS reads %h after a run over a failing cell, expected done and fail", status));
     apb_read(REG_BIST_FAIL, fail_info);
-    $display("cycle %0d: BIST_FAIL %h: valid %b, macro %0d, address %0d", cycle, fail_info, fail_info[31],
-             fail_info[4:0], fail_info[15:8]);
+    read_fail_map(0, "after the run over the failing cell", map);
+    $display("cycle %0d: BIST_FAIL %h: valid %b, macro %0d, address %0d, BIST_FAIL_MAP %h", cycle, fail_info,
+             fail_info[31], fail_info[4:0], fail_info[15:8], map);
     if (fail_info[31] !== 1'b1 || int'(fail_info[4:0]) != expected_macro || int'(fail_info[15:8]) != row)
       model.fail($sformatf("BIST_FAIL reads %h, expected macro %0d at address %0d", fail_info, expected_macro, row));
 
+    // Hold the map to the planted macro, so that +expect_macro changes only the BIST_FAIL check
+    if (map !== 32'd1 << macro)
+      model.fail($sformatf("BIST_FAIL_MAP reads %h, expected only macro %0d (%h)", map, macro, 32'd1 << macro));
+
     leave_bist();
   endtask
 
diff --git a/tb/rse_macro_checks.sv b/tb/rse_macro_checks.sv
index 323063a..328d0c1 100644
--- a/tb/rse_macro_checks.sv
+++ b/tb/rse_macro_checks.sv
@@ -122,15 +122,28 @@ module rse_macro_checks;
     count_march();
   end
 
+  // Hold BIST_STATUS[2] to the fail map in every cycle
+  always @(rse_tb.cycle_done) begin
+    if (rse_tb.dut.u_bist.fail_valid !== (rse_tb.dut.u_bist.fail_map != 18'd0))
+      rse_tb.model.fail($sformatf("BIST_STATUS[2] is %b with the fail map at %h", rse_tb.dut.u_bist.fail_valid,
+                                  rse_tb.dut.u_bist.fail_map));
+  end
+
   // Check that a BIST run gave every macro its whole march
+  // A core reset in BIST mode ends the run without mbist_done, so it clears the counts as well. The core's own
+  // reset is taken too, and its cycles are not counted, because a reset of one cycle at the pin reaches the
+  // core after the run has gone on and the access in the core's reset cycle still belongs to the old run.
   function automatic void count_march();
-    if (rse_tb.mbist_en !== 1'b1 || (previous_done === 1'b1 && rse_tb.mbist_done === 1'b0)) begin
+    if (rse_tb.mbist_en !== 1'b1 || rse_tb.rst_n !== 1'b1 || rse_tb.dut.core_rst_n !== 1'b1 ||
+        (previous_done === 1'b1 && rse_tb.mbist_done === 1'b0)) begin
       foreach (operations[m]) begin
         operations[m] = 0;
         reads[m] = 0;
       end
     end
-    if (rse_tb.mbist_en === 1'b1) begin
+    if (rse_tb.mbist_en === 1'b1 && active != 0 && rse_tb.bist_active_cycle < 0)
+      rse_tb.bist_active_cycle = rse_tb.cycle;
+    if (rse_tb.mbist_en === 1'b1 && rse_tb.dut.core_rst_n === 1'b1) begin
       foreach (operations[m]) begin
         if (active[m])
           operations[m]++;
@@ -186,31 +199,44 @@ module rse_macro_checks;
 
   always @(rse_tb.cycle_done) begin
     if (fault_macro >= 0)
-      plant_cell();
+      plant_cell(fault_macro, fault_row, fault_bit, fault_value[0]);
+    foreach (rse_tb.planted_cells[c])
+      plant_listed(rse_tb.planted_cells[c].macro, rse_tb.planted_cells[c].row, rse_tb.planted_cells[c].bit_index,
+                   rse_tb.planted_cells[c].value, rse_tb.planted_cells[c].after);
   end
 
-  function automatic void plant_cell();
-    logic value;
-    value = fault_value[0];
-    case (fault_macro)
-      0:  rse_tb.dut.u_bank_0.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      1:  rse_tb.dut.u_bank_0.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      2:  rse_tb.dut.u_bank_1.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      3:  rse_tb.dut.u_bank_1.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      4:  rse_tb.dut.u_bank_2.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      5:  rse_tb.dut.u_bank_2.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      6:  rse_tb.dut.u_bank_3.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      7:  rse_tb.dut.u_bank_3.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      8:  rse_tb.dut.u_bank_4.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      9:  rse_tb.dut.u_bank_4.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      10: rse_tb.dut.u_bank_5.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      11: rse_tb.dut.u_bank_5.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      12: rse_tb.dut.u_bank_6.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      13: rse_tb.dut.u_bank_6.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      14: rse_tb.dut.u_bank_7.u_sram_low.u_macro.mem[fault_row][fault_bit] = value;
-      15: rse_tb.dut.u_bank_7.u_sram_high.u_macro.mem[fault_row][fault_bit] = value;
-      16: rse_tb.dut.u_checkpoint_store.u_regfile_low.u_macro.mem[fault_row][fault_bit] = value;
-      17: rse_tb.dut.u_checkpoint_store.u_regfile_high.u_macro.mem[fault_row][fault_bit] = value;
+  // Plant a cell of the bench's list once its macro has had the given operations in the run
+  // A cell that waits for the last March element fails only the last compare of its macro.
+  function automatic void plant_listed(int macro, int row, int bit_index, int value, int after);
+    if (macro < 0 || macro >= MACROS || row < 0 || row >= macro_words(macro) || bit_index < 0 ||
+        bit_index >= (macro < 16 ? 34 : 46)) begin
+      rse_tb.model.fail($sformatf("no such cell to plant: macro %0d row %0d bit %0d", macro, row, bit_index));
+      return;
+    end
+    if (operations[macro] >= after)
+      plant_cell(macro, row, bit_index, value[0]);
+  endfunction
+
+  function automatic void plant_cell(int macro, int row, int bit_index, logic value);
+    case (macro)
+      0:  rse_tb.dut.u_bank_0.u_sram_low.u_macro.mem[row][bit_index] = value;
+      1:  rse_tb.dut.u_bank_0.u_sram_high.u_macro.mem[row][bit_index] = value;
+      2:  rse_tb.dut.u_bank_1.u_sram_low.u_macro.mem[row][bit_index] = value;
+      3:  rse_tb.dut.u_bank_1.u_sram_high.u_macro.mem[row][bit_index] = value;
+      4:  rse_tb.dut.u_bank_2.u_sram_low.u_macro.mem[row][bit_index] = value;
+      5:  rse_tb.dut.u_bank_2.u_sram_high.u_macro.mem[row][bit_index] = value;
+      6:  rse_tb.dut.u_bank_3.u_sram_low.u_macro.mem[row][bit_index] = value;
+      7:  rse_tb.dut.u_bank_3.u_sram_high.u_macro.mem[row][bit_index] = value;
+      8:  rse_tb.dut.u_bank_4.u_sram_low.u_macro.mem[row][bit_index] = value;
+      9:  rse_tb.dut.u_bank_4.u_sram_high.u_macro.mem[row][bit_index] = value;
+      10: rse_tb.dut.u_bank_5.u_sram_low.u_macro.mem[row][bit_index] = value;
+      11: rse_tb.dut.u_bank_5.u_sram_high.u_macro.mem[row][bit_index] = value;
+      12: rse_tb.dut.u_bank_6.u_sram_low.u_macro.mem[row][bit_index] = value;
+      13: rse_tb.dut.u_bank_6.u_sram_high.u_macro.mem[row][bit_index] = value;
+      14: rse_tb.dut.u_bank_7.u_sram_low.u_macro.mem[row][bit_index] = value;
+      15: rse_tb.dut.u_bank_7.u_sram_high.u_macro.mem[row][bit_index] = value;
+      16: rse_tb.dut.u_checkpoint_store.u_regfile_low.u_macro.mem[row][bit_index] = value;
+      17: rse_tb.dut.u_checkpoint_store.u_regfile_high.u_macro.mem[row][bit_index] = value;
       default: ;
     endcase
   endfunction
diff --git a/tb/rse_tb.sv b/tb/rse_tb.sv
index 0175a38..45a786e 100644
--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -20,6 +20,7 @@ module rse_tb;
   localparam logic [11:0] REG_BIST_CONTROL = 12'h030;
   localparam logic [11:0] REG_BIST_STATUS  = 12'h034;
   localparam logic [11:0] REG_BIST_FAIL    = 12'h038;
+  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h03C;
   localparam logic [11:0] REG_TOP_FE       = 12'h040;
   localparam logic [11:0] REG_TOP          = 12'h044;
   localparam logic [11:0] REG_DIRTY        = 12'h048;
@@ -109,6 +110,18 @@ module rse_tb;
   longint   done_rise_cycle;
   bit       bogus_spill;
 
+  // planted cells and the first macro access of a run, for the macro checks where the build binds them
+  typedef struct {
+    int macro;
+    int row;
+    int bit_index;
+    int value;
+    int after;
+  } planted_cell_t;
+
+  planted_cell_t planted_cells[$];
+  longint   bist_active_cycle;
+
   // front-end commands, used once by the next cycle
   bit       cmd_event;
   int       cmd_op;
@@ -1380,6 +1393,7 @@ module rse_tb;
   `include "tests/cases/latency_cases.svh"
   `include "tests/cases/review3_cases.svh"
   `include "tests/cases/later_review_cases.svh"
+  `include "tests/cases/fail_map_cases.svh"
 
   // Run
   initial begin
@@ -1394,6 +1408,7 @@ module rse_tb;
     previous_done = 0;
     done_fall_cycle = -1;
     done_rise_cycle = -1;
+    bist_active_cycle = -1;
     bogus_spill = 0;
     cmd_event = 0;
     cmd_drop = 0;
diff --git a/tb/rse_tests.svh b/tb/rse_tests.svh
index 3334003..2979541 100644
--- a/tb/rse_tests.svh
+++ b/tb/rse_tests.svh
@@ -352,7 +352,8 @@
   // 3. Memory BIST
 
   task automatic test_bist();
-    logic [31:0] status;
+    logic [31:0] status, map;
+    logic [17:0] expected;
     longint enabled, started, guard;
     int run_cycles;
 
@@ -360,6 +361,7 @@
     apb_write(REG_BIST_CONTROL, 1);
     idle(40);
     apb_expect(REG_BIST_STATUS, 0, 32'h7, "BIST_STATUS after a start without mbist_en");
+    expect_fail_map(0, "before any run");
     if (mbist_done !== 1'b0)
       model.fail("mbist_done rose without mbist_en");
 
@@ -378,6 +380,9 @@
     apb_write(REG_WF_SIZE, 32'hC3);
     apb_expect(REG_WF_SIZE, 32'hC3, 32'hFF, "WF_SIZE written during BIST");
     apb_write(REG_BIST_CONTROL, 1);
+    read_fail_map(1, "first run", map);
+    if (map != 0)
+      model.fail($sformatf("BIST_FAIL_MAP reads %h during the first run, expected 0", map));
     guard = 0;
     while (mbist_done !== 1'b1 && guard < 9000) begin
       step();
@@ -394,6 +399,7 @@
     if (status[2:0] != 3'b010)
       model.fail($sformatf("BIST_STATUS reads %h after a passing run", status));
     apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL valid after a passing run");
+    expect_fail_map(0, "after the first run");
 
     $display("cycle %0d: second run measured at mbist_done", cycle);
     done_fall_cycle = -1;
@@ -420,6 +426,7 @@
       if (int'(status[28:16]) < run_cycles - 8 || int'(status[28:16]) > run_cycles + 8)
         model.fail("BIST_STATUS cycle count disagrees with the run seen at mbist_done");
     end
+    expect_fail_map(0, "after the second run");
 
     // Find the cell that the SRAM model fails from here on
     if ($test$plusargs("sram_fault")) begin
@@ -439,14 +446,43 @@
       apb_expect(REG_BIST_STATUS, 32'h6, 32'h7, "BIST_STATUS after a run over a failing cell");
       apb_expect(REG_BIST_FAIL, 32'h8000_0000 | (32'd77 << 8) | 32'd11, 32'h8000_FF1F,
                  "BIST_FAIL names bank 5's high macro, row 77");
+      expect_fail_map(18'd1 << 11, "after the run over the inverted cell");
       sram_fault_active = 1;
+
+      // Read the map of a fourth run before its second group
+      // Macro 11 is compared only in the second group, which begins 2,560 cycles after the start, so a map
+      // that is not 0 before then was left by the third run.
+      $display("cycle %0d: fourth run, map read before the second group", cycle);
+      start_run(started);
+      read_fail_map(1, "early in the fourth run", map);
+      $display("cycle %0d: BIST_FAIL_MAP %h, %0d cycles after the start was written", cycle, map, cycle - started);
+      if (map != 0)
+        model.fail($sformatf("BIST_FAIL_MAP reads %h early in the fourth run, expected 0", map));
+      if (cycle - started >= 2560)
+        model.fail($sformatf("BIST_FAIL_MAP was read %0d cycles after the start, too late to show the clear",
+                             cycle - started));
+
+      // Expect macro 17 from the register file model in the last compare of this run
+      expected = 18'd1 << 11;
+      if ($test$plusargs("regfile_fault")) begin
+        $display("cycle %0d: the register file model fails macro 17 in the last compare of the run", cycle);
+        expected |= 18'd1 << 17;
+      end
+      poll_run(expected, "fourth run", map);
+      expect_fail_map(expected, "after the fourth run");
+      apb_expect(REG_BIST_STATUS, 32'h6, 32'h7, "BIST_STATUS after the fourth run");
+      apb_expect(REG_BIST_FAIL, 32'h8000_0000 | (32'd77 << 8) | 32'd11, 32'h8000_FF1F,
+                 "BIST_FAIL after the fourth run names macro 11, row 77");
     end
 
+    test_fail_map();
+
     $display("cycle %0d: leaving BIST mode through a core reset", cycle);
     mbist_request = 0;
     core_reset(10);
     if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
       model.fail("mbist_done or mbist_fail still set after the core reset");
+    expect_fail_map(0, "after leaving BIST mode");
     apb_expect(REG_WF_SIZE, 32'h80, 32'hFF, "WF_SIZE after the core reset");
     call_chain(80);
     drain();
@@ -522,6 +558,7 @@
     apb_expect(REG_PARITY_INFO, 0, 32'h8000_0000, "PARITY_INFO");
     apb_expect(REG_BIST_STATUS, 0, 32'h7, "BIST_STATUS");
     apb_expect(REG_BIST_FAIL, 0, 32'h8000_0000, "BIST_FAIL");
+    expect_fail_map(0, "reset value");
     apb_expect(REG_TOP_FE, 0, 32'hFFFF, "TOP_FE");
     apb_expect(REG_TOP, 0, 32'hFFFF, "TOP");
     apb_expect(REG_DIRTY, 0, 32'hFFFF, "DIRTY");
@@ -581,10 +618,18 @@
     apb_write(REG_ERROR_STATUS, 32'h7);
     apb_expect(REG_ERROR_STATUS, 0, 32'h0000_0007, "ERROR_STATUS cleared");
 
+    // Write the read-only map, which completes without pslverr and changes nothing
+    $display("cycle %0d: writes of BIST_FAIL_MAP", cycle);
+    apb_write(REG_BIST_FAIL_MAP, 32'hFFFF_FFFF);
+    expect_fail_map(0, "after writing ones");
+    apb_write(REG_BIST_FAIL_MAP, 32'h0003_FFFF);
+    expect_fail_map(0, "after writing 0003FFFF");
+
     $display("cycle %0d: unmapped addresses", cycle);
     apb_expect_error(0, 12'h008, "read of 0x008");
     apb_expect_error(1, 12'h00C, "write of 0x00C");
-    apb_expect_error(0, 12'h03C, "read of 0x03C");
+    apb_expect_error(0, 12'h07C, "read of 0x07C");
+    apb_expect_error(1, 12'h07C, "write of 0x07C");
     apb_expect_error(0, 12'h054, "read of 0x054");
     apb_expect_error(1, 12'h400, "write of 0x400");
     apb_expect_error(0, 12'hFFC, "read of 0xFFC");
@@ -709,6 +754,7 @@
     apb_expect(REG_PARITY_INFO, 0, 32'hFFFF_FFFF, "PARITY_INFO after the core reset");
     apb_expect(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS after the core reset");
     apb_expect(REG_BIST_FAIL, 0, 32'hFFFF_FFFF, "BIST_FAIL after the core reset");
+    expect_fail_map(0, "after the core reset");
     apb_expect(REG_TOP_FE, 32'(model.fe.top_fe), 32'hFFFF_FFFF, "TOP_FE after the core reset");
     apb_expect(REG_TOP, 32'(model.fe.top_fe), 32'hFFFF_FFFF, "TOP after the core reset");
     apb_expect(REG_DIRTY, 0, 32'hFFFF_FFFF, "DIRTY after the core reset");
@@ -949,9 +995,10 @@
   // 7. APB reset alone in mid-access
 
   // Registers that traffic leaves alone, read before and after each APB reset
-  localparam int KEPT_REGISTERS = 10;
+  localparam int KEPT_REGISTERS = 11;
   localparam logic [11:0] KEPT_ADDRESS [KEPT_REGISTERS] = '{REG_ID, REG_CORE_STATUS, REG_WF_SIZE, REG_BSP_BASE_LO,
-      REG_BSP_BASE_HI, REG_LOW_WATER, REG_CONTROL, REG_PARITY_INFO, REG_BIST_STATUS, REG_BIST_FAIL};
+      REG_BSP_BASE_HI, REG_LOW_WATER, REG_CONTROL, REG_PARITY_INFO, REG_BIST_STATUS, REG_BIST_FAIL,
+      REG_BIST_FAIL_MAP};
 
   task automatic read_kept_registers(output logic [31:0] value [KEPT_REGISTERS]);
     for (int r = 0; r < KEPT_REGISTERS; r++)
diff --git a/tb/runs.txt b/tb/runs.txt
index b3e681b..1852529 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,6 +1,6 @@
 +test=workload
 +test=latency
-+test=bist +sram_fault
++test=bist +sram_fault +regfile_fault
 +test=backpressure
 +test=registers
 +test=core_reset
diff --git a/tests/cases/fail_map_cases.svh b/tests/cases/fail_map_cases.svh
new file mode 100644
index 0000000..49e67dd
--- /dev/null
+++ b/tests/cases/fail_map_cases.svh
@@ -0,0 +1,319 @@
+// BIST fail map cases
+
+  // Operations of a macro before its last March element
+  localparam int STORE_OPS_BEFORE_LAST      = 9 * 256;
+  localparam int CHECKPOINT_OPS_BEFORE_LAST = 9 * 32;
+
+  // Macro 11, whose row 77 the SRAM model fails from the third run of +sram_fault on
+  localparam logic [17:0] MODEL_CELL_MAP = 18'h0_0800;
+
+  // Read BIST_FAIL_MAP twice with BIST_STATUS between the reads
+  // During a run the map can gain bits between the reads, so BIST_STATUS[2] is held to the first read when
+  // that is not zero and to the second when that is zero.
+  task automatic read_fail_map(bit running, string what, output logic [31:0] map);
+    logic [31:0] first, status;
+    apb_read(REG_BIST_FAIL_MAP, first);
+    apb_read(REG_BIST_STATUS, status);
+    apb_read(REG_BIST_FAIL_MAP, map);
+    if (first[31:18] != 0 || map[31:18] != 0)
+      model.fail($sformatf("%s: BIST_FAIL_MAP sets unlisted bits (%h, then %h)", what, first, map));
+    if ((first & ~map) != 0 || (!running && first != map))
+      model.fail($sformatf("%s: BIST_FAIL_MAP reads %h and then %h", what, first, map));
+    if ((first != 0 && status[2] !== 1'b1) || (map == 0 && status[2] !== 1'b0))
+      model.fail($sformatf("%s: BIST_STATUS[2] is %b between reads of BIST_FAIL_MAP %h and %h", what, status[2],
+                           first, map));
+    if (!running && mbist_fail !== (map != 0))
+      model.fail($sformatf("%s: mbist_fail is %b with BIST_FAIL_MAP %h", what, mbist_fail, map));
+  endtask
+
+  task automatic expect_fail_map(logic [17:0] expected, string what);
+    logic [31:0] map;
+    read_fail_map(0, what, map);
+    if (map !== {14'd0, expected})
+      model.fail($sformatf("%s: BIST_FAIL_MAP reads %h, expected %h", what, map, expected));
+  endtask
+
+  // Add a cell for the macro checks to plant, stuck from the given operation of its macro in each run
+  function automatic void plant(int macro, int row, int bit_index, int value, int after = 0);
+    planted_cell_t planted;
+    planted.macro = macro;
+    planted.row = row;
+    planted.bit_index = bit_index;
+    planted.value = value;
+    planted.after = after;
+    planted_cells.push_back(planted);
+    if (after > 0)
+      $display("cycle %0d: planting bit %0d of row %0d of macro %0d, stuck at %0d after %0d operations of the run",
+               cycle, bit_index, row, macro, value, after);
+    else
+      $display("cycle %0d: planting bit %0d of row %0d of macro %0d, stuck at %0d", cycle, bit_index, row, macro,
+               value);
+  endfunction
+
+  // Write the start and wait until mbist_done has fallen
+  task automatic start_run(output longint started);
+    int guard = 0;
+    bist_active_cycle = -1;
+    started = cycle;
+    apb_write(REG_BIST_CONTROL, 1);
+    while (mbist_done === 1'b1 && guard < 100) begin
+      step();
+      guard++;
+    end
+    if (mbist_done === 1'b1)
+      model.fail("mbist_done did not fall after a start");
+  endtask
+
+  // Read the map until the run ends, and check that it only gains bits of the expected map
+  task automatic poll_run(logic [17:0] expected, string what, inout logic [31:0] map);
+    logic [31:0] previous;
+    int guard = 0;
+    while (mbist_done !== 1'b1 && guard < 200) begin
+      previous = map;
+      read_fail_map(1, what, map);
+      if ((previous & ~map) != 0)
+        model.fail($sformatf("%s: BIST_FAIL_MAP lost bits during the run: %h, then %h", what, previous, map));
+      if ((map[17:0] & ~expected) != 0)
+        model.fail($sformatf("%s: BIST_FAIL_MAP reads %h during the run, expected only bits of %h", what, map,
+                             expected));
+      if (map != previous)
+        $display("cycle %0d: %s: BIST_FAIL_MAP %h during the run", cycle, what, map);
+      guard++;
+    end
+    if (mbist_done !== 1'b1)
+      model.fail($sformatf("%s: BIST run did not end", what));
+  endtask
+
+  // Core reset with mbist_en held high, so rse_ready stays low and only CORE_STATUS shows the end
+  task automatic bist_core_reset(int cycles);
+    reset_request = cycles;
+    while (reset_request > 0)
+      step();
+    idle(40);
+    wait_core_status();
+  endtask
+
+  task automatic expect_bist_cleared(string what);
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+      model.fail($sformatf("%s: mbist_done %b and mbist_fail %b", what, mbist_done, mbist_fail));
+    expect_fail_map(0, what);
+    apb_expect(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, $sformatf("%s: BIST_STATUS", what));
+    apb_expect(REG_BIST_FAIL, 0, 32'hFFFF_FFFF, $sformatf("%s: BIST_FAIL", what));
+  endtask
+
+  task automatic test_fail_map();
+    logic [31:0] map, previous;
+    logic [17:0] expected;
+    logic [17:0] model_cell;
+    longint started, fail_cycle, reset_cycle;
+    int fail_offset, first_seen, guard;
+    bit partial;
+    bit seen[5];
+
+    if (!macro_checks_bound) begin
+      $display("cycle %0d: the macro checks are not bound into this build, so no cells are planted", cycle);
+      return;
+    end
+    model_cell = sram_fault_active ? MODEL_CELL_MAP : 18'd0;
+
+    // Three groups
+    case_begin("fail_map_three_groups");
+    planted_cells.delete();
+    plant(2, 40, 7, 1);
+    plant(11, 200, 0, 0);
+    plant(17, 9, 45, 1);
+    expected = 18'h2_0804;
+    start_run(started);
+    map = 0;
+    partial = 0;
+    guard = 0;
+    while (!partial && mbist_done !== 1'b1 && guard < 200) begin
+      previous = map;
+      read_fail_map(1, "three groups", map);
+      if ((previous & ~map) != 0 || (map[17:0] & ~expected) != 0)
+        model.fail($sformatf("three groups: BIST_FAIL_MAP reads %h after %h, expected only bits of %h", map,
+                             previous, expected));
+      partial = map[2] && !map[17];
+      guard++;
+    end
+    if (!partial) begin
+      model.fail($sformatf("three groups: no read during the run showed macro 2 without macro 17 (%h)", map));
+    end
+    else begin
+      $display("cycle %0d: BIST_FAIL_MAP %h during the run, start written again", cycle, map);
+      apb_write(REG_BIST_CONTROL, 1);
+    end
+    poll_run(expected, "three groups", map);
+    if (cycle - started > 6500)
+      model.fail($sformatf("three groups: the run ended %0d cycles after its start, so the second start was taken",
+                           cycle - started));
+    expect_fail_map(expected, "three groups, after the run");
+    apb_expect(REG_BIST_FAIL, 32'h8000_2802, 32'hFFFF_FFFF, "three groups: BIST_FAIL names macro 2 at row 40");
+    apb_expect(REG_BIST_STATUS, 32'h6, 32'h7, "three groups: BIST_STATUS after the run");
+
+    // Read it again and write it
+    for (int read = 0; read < 3; read++) begin
+      idle(100);
+      expect_fail_map(expected, $sformatf("three groups, read %0d after the run", read + 2));
+    end
+    apb_write(REG_BIST_FAIL_MAP, 0);
+    expect_fail_map(expected, "three groups, after writing 0 to BIST_FAIL_MAP");
+    apb_write(REG_BIST_FAIL_MAP, 32'hFFFF_FFFF);
+    expect_fail_map(expected, "three groups, after writing ones to BIST_FAIL_MAP");
+    apb_expect(REG_BIST_FAIL, 32'h8000_2802, 32'hFFFF_FFFF, "three groups: BIST_FAIL after the writes");
+    case_end();
+
+    // Last compare of each group, in the run after
+    case_begin("fail_map_last_compares");
+    planted_cells.delete();
+    plant(6, 255, 20, 1, STORE_OPS_BEFORE_LAST);
+    plant(15, 255, 3, 1, STORE_OPS_BEFORE_LAST);
+    plant(16, 31, 45, 1, CHECKPOINT_OPS_BEFORE_LAST);
+    expected = 18'h1_8040 | model_cell;
+    start_run(started);
+    read_fail_map(1, "early in the run after three groups", map);
+    if (map != 0)
+      model.fail($sformatf("BIST_FAIL_MAP reads %h early in the run after three groups, expected 0", map));
+    poll_run(expected, "last compares", map);
+    expect_fail_map(expected, "last compares, after the run");
+    apb_expect(REG_BIST_FAIL, 32'h8000_FF06, 32'hFFFF_FFFF, "last compares: BIST_FAIL names macro 6 at row 255");
+    case_end();
+
+    // Core reset in mid-run
+    case_begin("fail_map_core_reset_in_run");
+    planted_cells.delete();
+    plant(2, 40, 7, 1);
+    start_run(started);
+    guard = 0;
+    while (mbist_fail !== 1'b1 && guard < 6500) begin
+      step();
+      guard++;
+    end
+    if (mbist_fail !== 1'b1)
+      model.fail("mbist_fail did not rise over the cell in macro 2");
+    fail_cycle = cycle;
+    fail_offset = int'(fail_cycle - bist_active_cycle);
+    $display("cycle %0d: mbist_fail rose %0d cycles after the run's first macro access", cycle, fail_offset);
+    read_fail_map(1, "before the core reset", map);
+    if (map != 32'h0000_0004)
+      model.fail($sformatf("BIST_FAIL_MAP reads %h in the first group, expected 00000004", map));
+    bist_core_reset(4);
+    expect_bist_cleared("after a core reset in mid-run");
+    case_end();
+
+    // Core reset at the edge of the first fail
+    // A reset driven in cycle k reaches the core's flops two edges later, so offset 0 aims the reset's first
+    // edge at the edge that sets mbist_fail. The offset after the last one that leaves mbist_fail low is
+    // the one whose first reset edge is the fail's edge, and the sweep must contain it.
+    case_begin("fail_map_core_reset_at_fail");
+    for (int offset = -2; offset <= 2; offset++) begin
+      start_run(started);
+      guard = 0;
+      while (bist_active_cycle < 0 && guard < 200) begin
+        step();
+        guard++;
+      end
+      reset_cycle = bist_active_cycle + fail_offset - 3 + offset;
+      seen[offset + 2] = mbist_fail === 1'b1;
+      while (cycle < reset_cycle - 1) begin
+        step();
+        seen[offset + 2] |= mbist_fail === 1'b1;
+      end
+      reset_request = 4;
+      while (reset_request > 0) begin
+        step();
+        seen[offset + 2] |= mbist_fail === 1'b1;
+      end
+      idle(4);
+      seen[offset + 2] |= mbist_fail === 1'b1;
+      if (seen[offset + 2])
+        $display("cycle %0d: core reset from cycle %0d, offset %0d, mbist_fail rose before it took effect", cycle,
+                 reset_cycle, offset);
+      else
+        $display("cycle %0d: core reset from cycle %0d, offset %0d, mbist_fail stayed low", cycle, reset_cycle, offset);
+      idle(36);
+      wait_core_status();
+      expect_bist_cleared($sformatf("after a core reset at offset %0d to the fail", offset));
+    end
+    first_seen = 3;
+    for (int offset = 2; offset >= -2; offset--)
+      if (seen[offset + 2])
+        first_seen = offset;
+    if (first_seen == -2 || first_seen == 3)
+      model.fail("no reset of the sweep met the edge of the first fail");
+    else
+      $display("cycle %0d: the reset at offset %0d met the edge of the first fail", cycle, first_seen - 1);
+    for (int offset = first_seen; offset <= 2; offset++)
+      if (!seen[offset + 2])
+        model.fail($sformatf("mbist_fail stayed low with the reset at offset %0d", offset));
+    case_end();
+
+    // One-cycle core reset at the edge of the first fail
+    // A reset of four cycles clears the map at its second edge whatever wins at the first, so only a reset
+    // of one cycle shows that the reset wins over a fail at the same edge.
+    case_begin("fail_map_short_reset_at_fail");
+    for (int offset = -2; offset <= 2; offset++) begin
+      start_run(started);
+      guard = 0;
+      while (bist_active_cycle < 0 && guard < 200) begin
+        step();
+        guard++;
+      end
+      reset_cycle = bist_active_cycle + fail_offset - 3 + offset;
+      seen[offset + 2] = mbist_fail === 1'b1;
+      while (cycle < reset_cycle - 1) begin
+        step();
+        seen[offset + 2] |= mbist_fail === 1'b1;
+      end
+      reset_request = 1;
+      repeat (5) begin
+        step();
+        seen[offset + 2] |= mbist_fail === 1'b1;
+      end
+      $display("cycle %0d: one-cycle core reset from cycle %0d, offset %0d, mbist_fail %s", cycle, reset_cycle,
+               offset, seen[offset + 2] ? "rose before it took effect" : "stayed low");
+      idle(36);
+      wait_core_status();
+      expect_bist_cleared($sformatf("after a one-cycle core reset at offset %0d to the fail", offset));
+    end
+    first_seen = 3;
+    for (int offset = 2; offset >= -2; offset--)
+      if (seen[offset + 2])
+        first_seen = offset;
+    if (first_seen == -2 || first_seen == 3)
+      model.fail("no one-cycle reset of the sweep met the edge of the first fail");
+    else
+      $display("cycle %0d: the one-cycle reset at offset %0d met the edge of the first fail", cycle, first_seen - 1);
+    case_end();
+
+    // One-cycle core reset once the map holds a failing macro
+    case_begin("fail_map_short_reset_in_run");
+    start_run(started);
+    guard = 0;
+    while (mbist_fail !== 1'b1 && guard < 6500) begin
+      step();
+      guard++;
+    end
+    idle(20);
+    read_fail_map(1, "before the one-cycle core reset", map);
+    if (map != 32'h0000_0004)
+      model.fail($sformatf("BIST_FAIL_MAP reads %h before the one-cycle core reset, expected 00000004", map));
+    bist_core_reset(1);
+    expect_bist_cleared("after a one-cycle core reset in mid-run");
+    case_end();
+
+    // Clean run after the resets
+    case_begin("fail_map_run_after_resets");
+    planted_cells.delete();
+    start_run(started);
+    read_fail_map(1, "early in the run after the resets", map);
+    if (map != 0)
+      model.fail($sformatf("BIST_FAIL_MAP reads %h early in the run after the resets, expected 0", map));
+    poll_run(model_cell, "run after the resets", map);
+    expect_fail_map(model_cell, "after the run after the resets");
+    if (sram_fault_active)
+      apb_expect(REG_BIST_FAIL, 32'h8000_4D0B, 32'hFFFF_FFFF, "BIST_FAIL after the run after the resets");
+    else
+      apb_expect(REG_BIST_FAIL, 0, 32'hFFFF_FFFF, "BIST_FAIL after the run after the resets");
+    case_end();
+  endtask
