// ITP testbench

`timescale 1ns/1ps

`include "itp_tables.svh"

module itp_tb;
  import itp_model::*;
  import itp_tables::*;

  // Run control

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 0.301;

  // Offsets after each rising edge: tests, then drivers, then checkers
  localparam real TEST_OFFSET  = 0.05;
  localparam real DRIVE_OFFSET = 0.1;
  localparam real CHECK_OFFSET = 0.2;

  localparam int  ERROR_LIMIT  = 8;
  localparam int  APB_TIMEOUT  = 400;

  real         clk_period = 1.176;
  longint      cycle      = 0;
  string       test_name  = "workload";
  string       tests [$];
  int unsigned seed       = 1;
  int          error_count = 0;
  bit          finished    = 0;

  // Ports

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic [1:0]   fetch_valid = 0;
  logic [47:0]  fetch_addr0 = 0;
  logic [47:0]  fetch_addr1 = 0;
  logic         itlb_req_valid = 0;
  logic [35:0]  itlb_req_vpn = 0;
  logic         itlb_rsp_valid;
  logic         itlb_rsp_hit;
  logic [39:0]  itlb_rsp_ppn;
  logic         itlb_rsp_user;
  logic         fill_in_valid = 0;
  logic [551:0] fill_in_data = 0;
  logic         fill_out_valid;
  logic [551:0] fill_out_data;
  logic         l2_req_valid;
  logic         l2_req_ready = 0;
  logic [51:0]  l2_req_addr;
  logic [2:0]   l2_req_id;
  logic         l2_rsp_valid = 0;
  logic         l2_rsp_ready;
  logic [2:0]   l2_rsp_id = 0;
  logic [63:0]  l2_rsp_pte = 0;
  logic         redirect_valid = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pstrb = 0;
  logic [2:0]   apb_pprot = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  itp dut (.*);

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Both clocks have their edges on a 4 ps grid; pclk runs 1 ps off it so that no edges coincide
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Error reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR t=%0.3f ns cycle=%0d %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // End the run early once enough errors are seen
  always @(posedge pclk) begin
    if (error_count >= ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  end

  task automatic finish_run();
    finished = 1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  // Time alignment

  task automatic clk_tick();
    @(posedge clk);
    #(TEST_OFFSET);
  endtask

  task automatic clk_ticks(int count);
    repeat (count) clk_tick();
  endtask

  task automatic pclk_tick();
    @(posedge pclk);
    #(DRIVE_OFFSET);
  endtask

  task automatic pclk_ticks(int count);
    repeat (count) pclk_tick();
  endtask

  // Reset state at each edge
  //
  // A domain is taken to be in reset once its reset has been sampled low at
  // two edges in a row, and running once sampled high at three, as its
  // two-flop synchronizer gives. The edges between may be either.

  typedef enum bit [1:0] {IN_RESET, EITHER, RUNNING} domain_state_t;

  function automatic domain_state_t state_of(bit [2:0] samples);
    if (!samples[2] && !samples[1]) return IN_RESET;
    if (samples == 3'b111) return RUNNING;
    return EITHER;
  endfunction

  bit [2:0]      rst_samples = 3'b111;
  domain_state_t clk_state = EITHER;
  domain_state_t clk_state_previous = EITHER;
  bit            clk_armed = 0;
  bit            clk_was_reset = 0;

  bit [2:0]      presetn_samples = 3'b111;
  domain_state_t pclk_state = EITHER;
  bit            pclk_armed = 0;

  // Bench counts of the events behind the counters
  longint        count_probes = 0;
  longint        count_hits = 0;
  longint        count_l2_reads = 0;
  bit            counts_valid = 0;

  always @(posedge clk) begin
    cycle++;
    rst_samples = {rst_samples[1:0], rst_n};
    clk_state_previous = clk_state;
    clk_state = state_of(rst_samples);
    if (clk_state == IN_RESET) begin
      clk_armed     = 1;
      clk_was_reset = 1;
      counts_valid  = 0;
    end
    else if (clk_state == RUNNING && clk_was_reset) begin
      clk_was_reset  = 0;
      count_probes   = 0;
      count_hits     = 0;
      count_l2_reads = 0;
      counts_valid   = 1;
    end
  end

  always @(posedge pclk) begin
    presetn_samples = {presetn_samples[1:0], presetn};
    pclk_state = state_of(presetn_samples);
    if (pclk_state == IN_RESET) pclk_armed = 1;
  end

  // Resets of the clk domain, for judging APB transfers
  typedef struct {
    real fall;
    real rise;
  } reset_interval_t;

  localparam real NEVER = 1.0e18;

  reset_interval_t rst_intervals [$];
  bit [31:0]       registers_before_reset [bit [11:0]];

  initial rst_intervals.push_back('{0.0, NEVER});

  `include "itp_stimulus.svh"
  `include "itp_checks.svh"
  `include "itp_l2.svh"
  `include "itp_apb.svh"
  `include "itp_tests.svh"

  // Registers return to their reset values with the clk domain
  always @(negedge rst_n) begin
    rst_intervals.push_back('{$realtime, NEVER});
    registers_before_reset = registers;
    register_alternatives.delete();
    reset_registers();
    tlb_empty();
  end

  always @(posedge rst_n) rst_intervals[$].rise = $realtime;

  // Watchdog and test selection

  real watchdog_ns = 30000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    apb_back_to_back = $test$plusargs("back_to_back");
    init_registers();
    registers_before_reset = registers;
    tlb_empty();
    note($sformatf("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period));

    // Run the tests of a comma-separated list one after another
    for (int first = 0, last = 0; last <= test_name.len(); last++) begin
      if (last < test_name.len() && test_name[last] != ",") continue;
      tests.push_back(test_name.substr(first, last - 1));
      first = last + 1;
    end
    foreach (tests[i]) case (tests[i])
      "workload":   bench::test_workload();
      "walks":      bench::test_walks();
      "aliases":    bench::test_aliases();
      "redirect":   bench::test_redirect();
      "invalidate": bench::test_invalidate();
      "l2":         bench::test_l2();
      "reset_clk":  bench::test_reset_clk();
      "reset_pclk": bench::test_reset_pclk();
      "reset_both": bench::test_reset_both();
      "registers":  bench::test_registers();
      "apb_back_to_back": bench::test_apb_back_to_back();
      "limit":      bench::test_limit();
      default:      fail($sformatf("unknown test %s", tests[i]));
    endcase
    finish_run();
  end

  // Tests may move the limit as they go
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      #(500.0);
      if ($realtime > watchdog_ns && !finished) begin
        fail("watchdog expired");
        finished = 1;
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

endmodule
