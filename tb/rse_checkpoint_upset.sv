// Checkpoint entry upset

module rse_checkpoint_upset;

  localparam int ENTRY_BITS = 90;
  localparam int HALF_BITS  = 45;

  // Entry bit to invert, or -1 when the run gives no +checkpoint_upset
  int entry_bit = -1;

  initial begin
    rse_tb.checkpoint_upset_bound = 1;
    if ($value$plusargs("checkpoint_upset=%d", entry_bit)) begin
      wait (rse_tb.model != null);
      if (entry_bit < 0 || entry_bit >= ENTRY_BITS) begin
        rse_tb.model.fail($sformatf("no checkpoint entry bit %0d to upset, the entry has bits 0 to %0d", entry_bit,
                                    ENTRY_BITS - 1));
        entry_bit = -1;
      end
      else begin
        $display("checkpoint upset armed: bit %0d of the entry that the bench names, inverted before its read",
                 entry_bit);
      end
    end
  end

  // Invert the stored bit just before the edge that reads the named entry
  // The flip is made once, in the macro array, so that the read sees an entry with one bit wrong and the
  // parity of its half odd, as a cell upset between the write and the read would leave it.
  always @(rse_tb.cycle_done) begin
    if (entry_bit >= 0 && rse_tb.checkpoint_upset_tag >= 0 && rse_tb.checkpoint_upset_cycle < 0) begin
      if (entry_bit < HALF_BITS) begin
        if (rse_tb.dut.u_checkpoint_store.u_regfile_low.ren === 1'b1 &&
            int'(rse_tb.dut.u_checkpoint_store.u_regfile_low.raddr) == rse_tb.checkpoint_upset_tag)
          upset(0);
      end
      else if (rse_tb.dut.u_checkpoint_store.u_regfile_high.ren === 1'b1 &&
               int'(rse_tb.dut.u_checkpoint_store.u_regfile_high.raddr) == rse_tb.checkpoint_upset_tag)
        upset(1);
    end
  end

  function automatic void upset(bit high);
    int row;
    logic [45:0] low_word;
    logic [45:0] high_word;
    logic [89:0] entry;

    row = rse_tb.checkpoint_upset_tag;
    low_word = rse_tb.dut.u_checkpoint_store.u_regfile_low.u_macro.mem[row];
    high_word = rse_tb.dut.u_checkpoint_store.u_regfile_high.u_macro.mem[row];
    entry = {high_word[44:0], low_word[44:0]};
    $display("cycle %0d: checkpoint entry %0d holds counter copies %0d, %0d and %0d, top_fe %0d", rse_tb.cycle, row,
             entry[62:56], entry[69:63], entry[76:70], entry[15:0]);

    if (high)
      rse_tb.dut.u_checkpoint_store.u_regfile_high.u_macro.mem[row][entry_bit - HALF_BITS] =
        ~high_word[entry_bit - HALF_BITS];
    else
      rse_tb.dut.u_checkpoint_store.u_regfile_low.u_macro.mem[row][entry_bit] = ~low_word[entry_bit];
    rse_tb.checkpoint_upset_cycle = rse_tb.cycle;
    $display("cycle %0d: bit %0d of checkpoint entry %0d inverted (bit %0d of row %0d of u_regfile_%s) before its read",
             rse_tb.cycle, entry_bit, row, high ? entry_bit - HALF_BITS : entry_bit, row, high ? "high" : "low");
  endfunction

endmodule

bind rse_tb rse_checkpoint_upset u_checkpoint_upset ();
