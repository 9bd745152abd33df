// APB master and register access

typedef struct {
  bit        error;
  bit [31:0] data;
  bit        cut;
  bit        timeout;
  bit        ok;
  bit        chained;
  real       start;
  real       finish;
} apb_result_t;

bit     apb_busy = 0;
longint apb_transfers = 0;

// Time after rst_n rises in which a transfer may still see the clk domain in reset
localparam real RESET_SETTLE = 60.0;

// Value that a cut write may or may not have left in a register
bit [31:0] register_alternatives [bit [11:0]];

// Transfers that met a reset, for the reset tests to report
int transfers_cut       = 0;
int transfers_in_reset  = 0;
int transfers_overlapped = 0;

// Transfers are served one at a time by a single process. A request handed over
// at a pclk tick starts its setup phase in that same cycle.
localparam real SERVE_OFFSET = 0.15;

// With apb_back_to_back set, a request queued by the completing edge, or within
// HANDOVER of it, starts its setup phase at once with apb_psel held high. The wait
// lets a caller that was woken by the completion queue its next transfer.
localparam real HANDOVER = 0.01;

bit     apb_back_to_back = 0;
longint apb_chained = 0;

typedef struct {
  bit        write;
  bit [11:0] address;
  bit [31:0] data;
  bit [3:0]  strobe;
  bit        judge;
  int        number;
} apb_request_t;

apb_request_t apb_requests [$];
apb_result_t  apb_results [int];
int           apb_next_number = 0;
event         apb_done;
event         apb_setup;

task automatic apb_serve(apb_request_t request, bit chained, output apb_result_t result);
  int waited = 0;

  // setup phase
  result.error   = 0;
  result.data    = 0;
  result.cut     = 0;
  result.timeout = 0;
  result.ok      = 0;
  result.chained = chained;
  result.start   = $realtime;
  result.finish  = 0.0;
  apb_psel    = 1;
  apb_penable = 0;
  apb_pwrite  = request.write;
  apb_paddr   = request.address;
  apb_pwdata  = request.write ? request.data : $urandom;
  apb_pstrb   = request.write ? request.strobe : 4'd0;
  apb_pprot   = 3'($urandom);
  ->apb_setup;
  @(posedge pclk);
  #(SERVE_OFFSET);

  // access phase until pready, or until presetn cuts the transfer
  apb_penable = 1;
  forever begin
    if (presetn !== 1'b1) begin
      result.cut = 1;
      break;
    end
    if (apb_pready === 1'b1) begin
      result.data  = apb_prdata;
      result.error = apb_pslverr;
      break;
    end
    if (++waited > APB_TIMEOUT) begin
      result.timeout = 1;
      fail($sformatf("APB %s of %h got no apb_pready in %0d pclk cycles",
                     request.write ? "write" : "read", request.address, APB_TIMEOUT));
      break;
    end
    @(posedge pclk);
    #(SERVE_OFFSET);
  end
  result.finish = $realtime;

  // judge at the completing cycle, ahead of any reset that follows
  if (request.judge)
    result.ok = request.write ? judge_write(request.address, request.data, request.strobe, result)
                              : judge_read(request.address, result);

  // step past the completing edge
  if (!result.cut) begin
    @(posedge pclk);
    #(SERVE_OFFSET);
  end
  apb_transfers++;
endtask

task automatic apb_idle();
  apb_psel    = 0;
  apb_penable = 0;
  apb_pwrite  = 1'($urandom);
  apb_paddr   = 12'($urandom);
  apb_pwdata  = $urandom;
  apb_pstrb   = 4'($urandom);
endtask

initial begin
  apb_request_t request;
  apb_result_t  result;
  bit           chained;
  bit           hold;
  forever begin
    @(posedge pclk);
    #(SERVE_OFFSET);
    chained = 0;
    while (apb_requests.size() != 0 && presetn === 1'b1) begin
      apb_busy = 1;
      request = apb_requests.pop_front();
      apb_serve(request, chained, result);
      apb_results[request.number] = result;
      hold = apb_back_to_back && !result.cut;
      if (!hold) apb_idle();
      apb_busy = apb_requests.size() != 0;
      ->apb_done;
      if (!hold) break;

      // go straight to the next setup phase, or idle
      #(HANDOVER);
      if (apb_requests.size() == 0 || presetn !== 1'b1) begin
        apb_idle();
        break;
      end
      chained = 1;
      apb_chained++;
    end
  end
end

// Queue a transfer and return its number, judged against the register model unless judge is clear
task automatic apb_post(input bit write, input bit [11:0] address, input bit [31:0] data,
                        input bit [3:0] strobe, output int number, input bit judge = 1);
  apb_request_t request;
  request.write   = write;
  request.address = address;
  request.data    = data;
  request.strobe  = strobe;
  request.judge   = judge;
  request.number  = apb_next_number++;
  number          = request.number;
  apb_requests.push_back(request);
  apb_busy = 1;
endtask

task automatic apb_collect(input int number, output apb_result_t result);
  while (!apb_results.exists(number)) @(apb_done);
  result = apb_results[number];
  apb_results.delete(number);
endtask

// One transfer, judged against the register model unless judge is clear
task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, output apb_result_t result,
                            input bit judge = 1);
  int number;
  apb_post(write, address, data, strobe, number, judge);
  apb_collect(number, result);
endtask

// Phases of the last cycle, for the master's own APB4 rules. apb_pprot is left out of the
// held controls: the block never reads it, so Verilator drops its random values, and reading
// it here would shift the random draw of every run.
bit        apb_last_select  = 0;
bit        apb_last_enable  = 0;
bit        apb_last_ready   = 0;
bit        apb_last_write   = 0;
bit [11:0] apb_last_address = 0;
bit [31:0] apb_last_wdata   = 0;
bit [3:0]  apb_last_strobe  = 0;
longint    apb_setups_after_completion = 0;

always @(posedge pclk) begin
  #(CHECK_OFFSET);
  if (pclk_armed && pclk_state == IN_RESET && apb_pready !== 1'b0)
    fail("apb_pready not 0 while presetn holds the slave in reset");
  if (pclk_armed && pclk_state == RUNNING && apb_prdata !== 32'd0 &&
      !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1))
    fail($sformatf("apb_prdata %h outside the completion of a read", apb_prdata));

  // a reset of the APB side ends any transfer
  if (presetn !== 1'b1) apb_last_select = 0;
  else begin
    if (apb_penable && !apb_psel)
      fail("apb_penable high without apb_psel");
    if (apb_last_select && (!apb_last_enable || !apb_last_ready)) begin
      if (!apb_psel || !apb_penable)
        fail($sformatf("APB %s phase of %h not followed by its access phase",
                       apb_last_enable ? "waiting access" : "setup", apb_last_address));
      else if (apb_pwrite != apb_last_write || apb_paddr != apb_last_address ||
               apb_pwdata != apb_last_wdata || apb_pstrb != apb_last_strobe)
        fail($sformatf("APB controls changed before apb_pready: %h %b to %h %b",
                       apb_last_address, apb_last_write, apb_paddr, apb_pwrite));
    end
    else if (apb_psel && apb_penable)
      fail($sformatf("APB access phase of %h without a setup phase", apb_paddr));
    if (apb_last_select && apb_last_enable && apb_last_ready && apb_psel)
      apb_setups_after_completion++;
    apb_last_select  = apb_psel;
    apb_last_enable  = apb_penable;
    apb_last_ready   = apb_pready === 1'b1;
    apb_last_write   = apb_pwrite;
    apb_last_address = apb_paddr;
    apb_last_wdata   = apb_pwdata;
    apb_last_strobe  = apb_pstrb;
  end
end

// How a transfer overlaps the resets of the clk domain
function automatic void reset_overlap(real start, real finish, output bit must_fail,
                                      output bit may_fail, output bit pending_at_fall);
  must_fail       = 0;
  may_fail        = 0;
  pending_at_fall = 0;
  foreach (rst_intervals[i]) begin
    if (start >= rst_intervals[i].fall + 4.0 * clk_period && start <= rst_intervals[i].rise)
      must_fail = 1;
    if (rst_intervals[i].fall < finish && rst_intervals[i].rise + RESET_SETTLE > start)
      may_fail = 1;
    if (rst_intervals[i].fall > start && rst_intervals[i].fall < finish)
      pending_at_fall = 1;
  end
endfunction

// Hooks for the effects of command writes
function automatic void invalidate_done();
  tlb_empty();
  unsettled     = 0;
  unsettled_all = 0;
  volatile_pages.delete();
  recent_model.delete();
endfunction

function automatic void count_clear_done();
  count_probes   = 0;
  count_hits     = 0;
  count_l2_reads = 0;
  counts_valid   = clk_state == RUNNING;
endfunction

// Returns 1 when the write took effect
function automatic bit judge_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                   apb_result_t result);
  bit        must_fail;
  bit        may_fail;
  bit        pending;
  bit [11:0] offset = {address[11:2], 2'b00};
  bit [31:0] saved;

  if (result.timeout) return 0;

  // a write cut by presetn may or may not have taken effect, unless rst_n cleared it
  if (result.cut) begin
    transfers_cut++;
    reset_overlap(result.start, result.finish, must_fail, may_fail, pending);
    if (register_storage_mask(offset) != 0 && !may_fail) begin
      saved = registers[offset];
      write_register(offset, data, strobe);
      if (registers[offset] != saved) register_alternatives[offset] = registers[offset];
      registers[offset] = saved;
    end
    return 0;
  end

  reset_overlap(result.start, result.finish, must_fail, may_fail, pending);
  transfers_in_reset   += must_fail;
  transfers_overlapped += may_fail;
  if (!register_mapped(address)) begin
    if (!result.error) fail($sformatf("write to unmapped address %h ended without pslverr", address));
    return 0;
  end
  if (result.error) begin
    if (!may_fail) fail($sformatf("write to %h ended with pslverr", address));
    return 0;
  end
  if (must_fail) begin
    fail($sformatf("write to %h during the clk-domain reset ended without pslverr", address));
    return 0;
  end

  // performed before the reset, which then cleared it
  if (pending) return 0;

  if (register_alternatives.exists(offset)) begin
    saved = registers[offset];
    registers[offset] = register_alternatives[offset];
    write_register(offset, data, strobe);
    register_alternatives[offset] = registers[offset];
    registers[offset] = saved;
  end
  write_register(offset, data, strobe);
  if (register_alternatives.exists(offset) && register_alternatives[offset] == registers[offset])
    register_alternatives.delete(offset);
  if (command_written(address, INVALIDATE, data, strobe)) invalidate_done();
  if (command_written(address, COUNT_CLEAR, data, strobe)) count_clear_done();
  return 1;
endfunction

// Returns 1 when the read completed without error; compares every register but the counters
function automatic bit judge_read(bit [11:0] address, apb_result_t result);
  bit        must_fail;
  bit        may_fail;
  bit        pending;
  bit [11:0] offset = {address[11:2], 2'b00};
  bit [31:0] expected;

  if (result.cut) transfers_cut++;
  if (result.timeout || result.cut) return 0;
  reset_overlap(result.start, result.finish, must_fail, may_fail, pending);
  transfers_in_reset   += must_fail;
  transfers_overlapped += may_fail;

  if (!register_mapped(address)) begin
    if (!result.error) fail($sformatf("read of unmapped address %h ended without pslverr", address));
    if (result.data != 0) fail($sformatf("read of unmapped address %h returned %h", address, result.data));
    return 0;
  end
  if (result.error) begin
    if (!may_fail) fail($sformatf("read of %h ended with pslverr", address));
    if (result.data != 0) fail($sformatf("read of %h with pslverr returned %h", address, result.data));
    return 0;
  end
  if (must_fail) begin
    fail($sformatf("read of %h during the clk-domain reset ended without pslverr", address));
    return 0;
  end

  if (register_storage_mask(offset) != 0) begin
    expected = pending ? registers_before_reset[offset] : registers[offset];
    if (register_alternatives.exists(offset) && result.data == register_alternatives[offset]) begin
      registers[offset] = result.data;
      register_alternatives.delete(offset);
    end
    else begin
      register_alternatives.delete(offset);
      if (result.data != expected)
        fail($sformatf("read of %h returned %h, expected %h (transfer %0.3f to %0.3f ns, last rst_n fall %0.3f ns)",
                       address, result.data, expected, result.start, result.finish,
                       rst_intervals[$].fall));
    end
  end
  else if (offset == INVALIDATE || offset == COUNT_CLEAR) begin
    if (result.data != 0) fail($sformatf("read of %h returned %h, expected 0", address, result.data));
  end
  else if (offset == STATUS) begin
    if (result.data[31:8] != 0 || result.data[7:4] != 4'(WALK_CONTEXTS) || result.data[3:2] != 0)
      fail($sformatf("STATUS read %h, expected %0d contexts and unused bits 0",
                     result.data, WALK_CONTEXTS));
  end
  return 1;
endfunction
