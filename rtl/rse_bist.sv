// Memory BIST controller

module rse_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [4:0]  fail_macro,
  output logic [7:0]  fail_row,
  output logic        fail_valid,
  output logic [17:0] fail_map,
  output logic [12:0] run_cycles,
  output logic [7:0]  bank_bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_row,
  output logic        bist_data,
  output logic        bist_check,
  input  logic [15:0] bank_bist_fail,
  output logic        ckpt_bist_valid,
  input  logic [1:0]  ckpt_bist_fail
);

  // Name the groups and the last March C- element
  localparam logic [1:0] GROUP_LOW_BANKS  = 2'd0;
  localparam logic [1:0] GROUP_HIGH_BANKS = 2'd1;
  localparam logic [1:0] GROUP_CHECKPOINT = 2'd2;
  localparam logic [2:0] LAST_ELEMENT     = 3'd5;

  // Match each result to its row four cycles late
  // A check leaves the broadcast register in cycle c, the bank returns its
  // result in cycle c+3, and the capture register holds it in cycle c+4.
  localparam logic [2:0] RESULT_DELAY = 3'd4;

  // Accept a start only when idle
  logic starting;

  assign starting = start && mbist_en && !busy;

  // Decode the current operation
  logic       issuing;
  logic [1:0] group;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] row;
  logic       two_ops;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic [7:0] last_row;
  logic [7:0] end_row;
  logic [7:0] next_start_row;

  assign two_ops        = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_write       = (element == 3'd0) || second_op;
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign last_row       = (group == GROUP_CHECKPOINT) ? 8'd31 : 8'd255;
  assign end_row        = descending ? 8'd0 : last_row;
  assign next_start_row = ((element == 3'd2) || (element == 3'd3)) ? last_row : 8'd0;

  // Step through rows, elements and groups
  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      issuing   <= 1'b0;
      group     <= GROUP_LOW_BANKS;
      element   <= 3'd0;
      second_op <= 1'b0;
      row       <= 8'd0;
      drain     <= 3'd0;
      done      <= 1'b0;
    end else if (starting) begin
      busy      <= 1'b1;
      issuing   <= 1'b1;
      group     <= GROUP_LOW_BANKS;
      element   <= 3'd0;
      second_op <= 1'b0;
      row       <= 8'd0;
      drain     <= 3'd0;
      done      <= 1'b0;
    end else if (!mbist_en) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
    end else if (issuing) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (row != end_row) begin
          row <= descending ? row - 8'd1 : row + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          row     <= next_start_row;
        end else if (group != GROUP_CHECKPOINT) begin
          group   <= group + 2'd1;
          element <= 3'd0;
          row     <= 8'd0;
        end else begin
          issuing <= 1'b0;
        end
      end
    end else if (busy) begin
      if (drain == RESULT_DELAY) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        drain <= drain + 3'd1;
      end
    end
  end

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n || !issuing || !mbist_en) begin
      bank_bist_valid <= 8'h00;
      ckpt_bist_valid <= 1'b0;
      bist_write      <= 1'b0;
      bist_row        <= 8'd0;
      bist_data       <= 1'b0;
      bist_check      <= 1'b0;
    end else begin
      bank_bist_valid <= (group == GROUP_LOW_BANKS) ? 8'h0F : (group == GROUP_HIGH_BANKS) ? 8'hF0 : 8'h00;
      ckpt_bist_valid <= group == GROUP_CHECKPOINT;
      bist_write      <= op_write;
      bist_row        <= row;
      bist_data       <= op_write ? write_value : read_value;
      bist_check      <= !op_write;
    end
  end

  // Delay the row to meet its compare result
  logic [7:0] row_delay [RESULT_DELAY];

  always_ff @(posedge clk) begin
    row_delay[0] <= bist_row;
    for (int stage = 1; stage < RESULT_DELAY; stage++)
      row_delay[stage] <= row_delay[stage - 1];
  end

  // Capture the results from the far banks
  logic [17:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result <= '0;
    else
      result <= {ckpt_bist_fail, bank_bist_fail};
  end

  // Pick the lowest failing macro
  logic [4:0] first_macro;

  always_comb begin
    first_macro = 5'd0;
    for (int index = 17; index >= 0; index--) begin
      if (result[index])
        first_macro = 5'(index);
    end
  end

  // Record the first failure of the run
  always_ff @(posedge clk) begin
    if (!rst_n || starting) begin
      fail_valid <= 1'b0;
      fail_macro <= 5'd0;
      fail_row   <= 8'd0;
    end else if (busy && !fail_valid && (result != '0)) begin
      fail_valid <= 1'b1;
      fail_macro <= first_macro;
      fail_row   <= row_delay[RESULT_DELAY - 1];
    end
  end

  assign fail = fail_valid;

  // Collect every failing macro of the run
  always_ff @(posedge clk) begin
    if (!rst_n || starting)
      fail_map <= '0;
    else if (busy)
      fail_map <= fail_map | result;
  end

  // Count the cycles of the run
  always_ff @(posedge clk) begin
    if (!rst_n || starting)
      run_cycles <= 13'd0;
    else if (busy)
      run_cycles <= run_cycles + 13'd1;
  end

endmodule
