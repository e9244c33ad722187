// APB handshake checks across a core reset

module rse_apb_checks;

  // Sample just before every edge of either clock
  // Each sample sees the values that the edge's flops will take, and no two changes of the handshake fall
  // between two samples unless they come at the same instant, which counts as a race.
  logic        request;
  logic        acknowledge;
  logic        core_in_reset;
  logic [32:0] answer;
  logic        reset_flag;
  logic        reset_flag_synchronized;

  assign request       = rse_tb.dut.reg_req;
  assign acknowledge   = rse_tb.dut.reg_ack;
  assign core_in_reset = !rse_tb.dut.core_rst_n;
  assign answer        = {rse_tb.dut.reg_error, rse_tb.dut.reg_rdata};
  assign reset_flag    = rse_tb.dut.core_reset_flag;
  assign reset_flag_synchronized = rse_tb.dut.u_apb.core_reset;

  bit          answer_open = 0;
  logic [32:0] answer_held;
  bit          request_stale = 0;
  bit          previous_acknowledge = 0;
  bit          previous_reset = 1;
  int          answers_held = 0;
  int          stale_requests = 0;
  bit          previous_request = 0;
  bit          previous_pclk = 0;
  bit          reset_unseen = 0;
  logic [1:0]  flag_sampled = 2'b00;
  bit          request_early = 0;
  int          early_requests = 0;

  always @(posedge rse_tb.clk or posedge rse_tb.pclk) begin
    // Hold the answer from the acknowledge until the APB side drops its request
    if (answer_open && answer !== answer_held) begin
      rse_tb.model.fail($sformatf("the held answer changed from %h to %h before the APB side took it",
                                  answer_held, answer));
      answer_held = answer;
    end
    if (answer_open && request !== 1'b1) begin
      answer_open = 0;
      answers_held++;
    end
    if (!answer_open && acknowledge === 1'b1 && !previous_acknowledge && request === 1'b1) begin
      answer_open = 1;
      answer_held = answer;
    end

    // Never answer a request that was high when the core reset ended
    if (request_stale && acknowledge === 1'b1 && !previous_acknowledge)
      rse_tb.model.fail("the core answered an APB request that was high when its reset ended");
    if (request !== 1'b1)
      request_stale = 0;
    if (previous_reset && core_in_reset === 1'b0 && request === 1'b1) begin
      request_stale = 1;
      stale_requests++;
      $display("cycle %0d: core reset ended under an APB request, which must not be answered", rse_tb.cycle);
    end

    // Never answer a request launched after a core reset began and before the APB slave saw that reset
    // The slave has seen a reset once its synchronized flag is high with a value that its first flop took
    // after the reset began, or took before it from a flag that stayed high until it began. A flag that
    // fell before the reset began does not count.
    if (!reset_unseen && reset_flag !== 1'b1)
      flag_sampled = 2'b00;
    if (!previous_reset && core_in_reset !== 1'b0)
      reset_unseen = 1;
    if (request === 1'b1 && !previous_request && reset_unseen) begin
      request_early = 1;
      early_requests++;
      $display("cycle %0d: APB request launched after a core reset began, before the APB slave saw the reset",
               rse_tb.cycle);
    end
    if (request_early && acknowledge === 1'b1 && !previous_acknowledge)
      rse_tb.model.fail("the core answered an APB request launched after its reset began and before the APB slave saw that reset");
    if (request !== 1'b1)
      request_early = 0;

    // Follow the flag through the slave's synchronizer at each pclk edge
    if (rse_tb.pclk === 1'b1 && !previous_pclk) begin
      if (reset_unseen && reset_flag_synchronized === 1'b1 && flag_sampled[1])
        reset_unseen = 0;
      flag_sampled = {flag_sampled[0], reset_flag === 1'b1};
    end

    previous_acknowledge = acknowledge === 1'b1;
    previous_reset = core_in_reset !== 1'b0;
    previous_request = request === 1'b1;
    previous_pclk = rse_tb.pclk === 1'b1;
  end

  // Report where rst_n falls under a held answer
  realtime acknowledge_rise;

  always @(posedge rse_tb.dut.reg_ack)
    acknowledge_rise = $realtime;

  always @(negedge rse_tb.rst_n)
    if (answer_open)
      $display("cycle %0d: rst_n fell %0.3f ns after the acknowledge rose, with the answer not yet taken",
               rse_tb.cycle, $realtime - acknowledge_rise);

  final
    $display("APB checks: %0d answers held until taken, %0d requests high at the end of a core reset, %0d launched before the APB slave saw a core reset",
             answers_held, stale_requests, early_requests);

endmodule

bind rse_tb rse_apb_checks u_apb_checks ();
