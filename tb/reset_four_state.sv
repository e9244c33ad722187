// Four-state reset test of the top level

`timescale 1ns/1ps

module reset_four_state;

  localparam real CLK_PERIOD   = 1.176;
  localparam real PCLK_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  CORE_SAMPLES = 96;
  localparam int  APB_SAMPLES  = 8;

  // Ports, every input at its idle value
  logic         clk = 0;
  logic         rst_n = 0;
  logic         rse_ready;
  logic         pclk = 0;
  logic         presetn = 0;

  logic         wf_spill_valid = 0;
  logic         wf_spill_ready;
  logic [3:0]   wf_spill_mask = 0;
  logic [19:0]  wf_spill_tag = 0;
  logic [3:0]   wf_spill_commit = 0;
  logic [259:0] wf_spill_data = 0;
  logic         wf_fill_valid;
  logic         wf_fill_ready = 1;
  logic [3:0]   wf_fill_mask;
  logic [19:0]  wf_fill_tag;
  logic [3:0]   wf_fill_commit;
  logic [259:0] wf_fill_data;

  logic         l2_req_valid;
  logic         l2_req_write;
  logic [42:0]  l2_req_addr;
  logic [3:0]   l2_req_mask;
  logic [255:0] l2_req_data;
  logic         l2_req_credit = 0;
  logic         l2_rsp_valid = 0;
  logic [255:0] l2_rsp_data = 0;
  logic         l2_rsp_error = 0;
  logic         l2_rsp_credit;

  logic         br_valid = 0;
  logic [1:0]   br_op = 0;
  logic [6:0]   br_sof = 0;
  logic [6:0]   br_sol = 0;
  logic [4:0]   br_tag = 0;
  logic         br_mispredict = 0;
  logic [4:0]   br_mispredict_tag = 0;
  logic         br_retire = 0;
  logic [4:0]   br_retire_tag = 0;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         mbist_en = 0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [11:0]  scan_in = 0;
  logic [11:0]  scan_out;

  rse dut (.*);

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  initial begin
    #2000;
    $error("reset_four_state: watchdog, sampling did not end");
    $display("reset_four_state: FAIL, watchdog");
    $finish;
  end

  // Outputs under test
  // A control output must be 0 or 1 in every sample. A payload output only counts while its
  // qualifier is high, because a valid/ready partner ignores it otherwise.
  typedef enum {CORE, APB} domain_t;

  typedef struct {
    string   name;
    domain_t domain;
    bit      control;
    string   qualifier;
  } probe_t;

  localparam int PROBES = 19;

  probe_t probes [PROBES] = '{
    '{"rse_ready",      CORE, 1, ""},
    '{"wf_spill_ready", CORE, 1, ""},
    '{"wf_fill_valid",  CORE, 1, ""},
    '{"wf_fill_mask",   CORE, 1, ""},
    '{"wf_fill_commit", CORE, 1, ""},
    '{"l2_req_valid",   CORE, 1, ""},
    '{"l2_rsp_credit",  CORE, 1, ""},
    '{"mbist_done",     CORE, 1, ""},
    '{"mbist_fail",     CORE, 1, ""},
    '{"apb_pready",     APB,  1, ""},
    '{"apb_pslverr",    APB,  1, ""},
    '{"wf_fill_tag",    CORE, 0, "wf_fill_valid"},
    '{"wf_fill_data",   CORE, 0, "wf_fill_valid"},
    '{"l2_req_write",   CORE, 0, "l2_req_valid"},
    '{"l2_req_addr",    CORE, 0, "l2_req_valid"},
    '{"l2_req_mask",    CORE, 0, "l2_req_valid"},
    '{"l2_req_data",    CORE, 0, "l2_req_valid"},
    '{"apb_prdata",     APB,  0, "apb_pready"},
    '{"scan_out",       CORE, 0, "scan_en"}
  };

  int    samples        [PROBES];
  int    unknown        [PROBES];
  int    unknown_judged [PROBES];
  string last_value     [PROBES];

  function automatic logic [259:0] value_of(string name);
    case (name)
      "rse_ready":      return 260'(rse_ready);
      "wf_spill_ready": return 260'(wf_spill_ready);
      "wf_fill_valid":  return 260'(wf_fill_valid);
      "wf_fill_mask":   return 260'(wf_fill_mask);
      "wf_fill_commit": return 260'(wf_fill_commit);
      "wf_fill_tag":    return 260'(wf_fill_tag);
      "wf_fill_data":   return wf_fill_data;
      "l2_req_valid":   return 260'(l2_req_valid);
      "l2_req_write":   return 260'(l2_req_write);
      "l2_req_addr":    return 260'(l2_req_addr);
      "l2_req_mask":    return 260'(l2_req_mask);
      "l2_req_data":    return 260'(l2_req_data);
      "l2_rsp_credit":  return 260'(l2_rsp_credit);
      "mbist_done":     return 260'(mbist_done);
      "mbist_fail":     return 260'(mbist_fail);
      "apb_pready":     return 260'(apb_pready);
      "apb_pslverr":    return 260'(apb_pslverr);
      "apb_prdata":     return 260'(apb_prdata);
      "scan_out":       return 260'(scan_out);
      "scan_en":        return 260'(scan_en);
      default: begin
        $error("reset_four_state: no output named %s", name);
        return 'x;
      end
    endcase
  endfunction

  function automatic int width_of(string name);
    case (name)
      "wf_fill_mask", "wf_fill_commit", "l2_req_mask": return 4;
      "wf_fill_tag":  return 20;
      "wf_fill_data": return 260;
      "l2_req_addr":  return 43;
      "l2_req_data":  return 256;
      "apb_prdata":   return 32;
      "scan_out":     return 12;
      default:        return 1;
    endcase
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // Record one sample of every output of a domain
  function automatic void sample(domain_t domain);
    logic [259:0] value;
    logic [259:0] mask;
    bit           counts;
    bit           undefined;

    for (int index = 0; index < PROBES; index++) begin
      if (probes[index].domain != domain)
        continue;
      mask = (260'd1 << width_of(probes[index].name)) - 260'd1;
      value = value_of(probes[index].name) & mask;
      undefined = $isunknown(value);
      if (probes[index].control)
        counts = 1;
      else
        counts = value_of(probes[index].qualifier) !== 260'd0;
      samples[index]++;
      if (undefined)
        unknown[index]++;
      if (counts && undefined)
        unknown_judged[index]++;
      if (width_of(probes[index].name) == 1)
        last_value[index] = $sformatf("%b", value[0]);
      else if (width_of(probes[index].name) <= 4)
        last_value[index] = $sformatf("%b", value[3:0]);
      else
        last_value[index] = undefined ? "x" : "defined";
    end
  endfunction

  // Apply both resets and sample afterwards
  realtime core_release;
  realtime apb_release;
  bit      core_sampled;
  bit      apb_sampled;

  initial begin
    $display("reset_four_state: starting from X with rst_n and presetn low, every other input idle");
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    core_release = $realtime;
    $display("reset_four_state: rst_n rises at %0.3f ns after %0d clk cycles", core_release, RESET_CYCLES);
    repeat (CORE_SAMPLES) begin
      @(negedge clk);
      sample(CORE);
    end
    core_sampled = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    apb_release = $realtime;
    $display("reset_four_state: presetn rises at %0.3f ns after %0d pclk cycles", apb_release, RESET_CYCLES);
    repeat (APB_SAMPLES) begin
      @(negedge pclk);
      sample(APB);
    end
    apb_sampled = 1;
  end

  // Report every output and the verdict
  initial begin
    string failed;
    int    failures;
    string verdict;

    wait (core_sampled && apb_sampled);
    $display("reset_four_state: %0d clk samples from rst_n rising, %0d pclk samples from presetn rising",
             CORE_SAMPLES, APB_SAMPLES);
    $display("reset_four_state: %s%s%s%s%s%s", pad("output", 16), pad("kind", 9), pad("samples", 9),
             pad("unknown", 9), pad("last", 9), "verdict");
    failures = 0;
    failed = "";
    for (int index = 0; index < PROBES; index++) begin
      if (samples[index] == 0) begin
        verdict = "FAIL, never sampled";
        failures++;
        failed = {failed, failed == "" ? "" : " ", probes[index].name};
      end
      else if (unknown_judged[index] > 0) begin
        verdict = probes[index].control ? "FAIL, unknown after reset" :
                  $sformatf("FAIL, unknown while %s is high", probes[index].qualifier);
        failures++;
        failed = {failed, failed == "" ? "" : " ", probes[index].name};
      end
      else if (!probes[index].control && unknown[index] > 0)
        verdict = $sformatf("ok, unknown only while %s is low", probes[index].qualifier);
      else
        verdict = "ok";
      $display("reset_four_state: %s%s%s%s%s%s", pad(probes[index].name, 16),
               pad(probes[index].control ? "control" : "payload", 9), pad($sformatf("%0d", samples[index]), 9),
               pad($sformatf("%0d", unknown[index]), 9), pad(last_value[index], 9), verdict);
    end
    if (failures > 0) begin
      $error("reset_four_state: %0d outputs unknown after reset", failures);
      $display("reset_four_state: FAIL, %0d unknown after reset: %s", failures, failed);
    end
    else begin
      $display("reset_four_state: PASS, every control output is 0 or 1 after both resets");
    end
    $finish;
  end

endmodule
