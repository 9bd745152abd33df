// Output checks of the clk domain

typedef struct {
  bit        valid;
  bit [35:0] page;
  demand_t   demand;
  bit        check_value;
} probe_record_t;

// Probe requests presented one and two cycles back
probe_record_t probe_pipe [2];

// Until an invalidate completes, hits of these pages are not compared
bit unsettled     = 0;
bit unsettled_all = 0;
bit volatile_pages [bit [35:0]];

typedef struct {
  bit [35:0] page;
  bit        hit;
  bit [39:0] ppn;
  bit        user;
} response_t;

response_t responses [$];
bit        keep_responses = 0;

// Pages of several contexts are compared under the roots of their own context
roots_t page_owner [bit [35:0]];

function automatic translation_t expected_translation_of(bit [35:0] page);
  if (page_owner.exists(page)) return translate(page_owner[page].gcr3, page_owner[page].ncr3, page);
  return translate_current(page);
endfunction

// Fill bus history
bit [551:0] fill_data_history  [2];
bit         fill_valid_history [2];
int         fill_cycles_seen   = 0;
bit [551:0] fill_last_payload  = 0;
bit         fill_payload_known = 0;
longint     fill_payloads_checked = 0;

initial begin
  for (int i = 0; i < 2; i++) begin
    probe_pipe[i]         = '{0, 0, ANY, 0};
    fill_data_history[i]  = 0;
    fill_valid_history[i] = 0;
  end
end

function automatic void check_probe();
  probe_record_t request = probe_pipe[1];
  bit            known = 1;
  bit            expected = 0;
  translation_t  expected_translation;

  // count the probe sampled at this edge
  if (probe_pipe[0].valid) begin
    if (clk_state == RUNNING) count_probes++;
    else if (clk_state == EITHER) counts_valid = 0;
  end

  if (clk_armed) begin
    if (request.valid) begin
      if (clk_state_previous == RUNNING && clk_state == RUNNING) expected = 1;
      else if (clk_state_previous == IN_RESET || clk_state == IN_RESET) expected = 0;
      else known = 0;
    end

    if (known && itlb_rsp_valid !== expected)
      fail($sformatf("itlb_rsp_valid %b, expected %b for probe of page %h two cycles back",
                     itlb_rsp_valid, expected, request.page));

    if (itlb_rsp_valid !== 1'b1 || itlb_rsp_hit !== 1'b1) begin
      if (itlb_rsp_hit !== 1'b0 || itlb_rsp_ppn !== '0 || itlb_rsp_user !== 1'b0)
        fail($sformatf("probe response not zero without a hit: valid %b hit %b ppn %h user %b",
                       itlb_rsp_valid, itlb_rsp_hit, itlb_rsp_ppn, itlb_rsp_user));
      if (itlb_rsp_valid === 1'b1 && request.valid && request.demand == HIT)
        fail($sformatf("probe of page %h missed; the prefetch TLB must hold it", request.page));
    end
    else if (request.valid) begin
      if (clk_state == RUNNING) count_hits++;
      else counts_valid = 0;
      if (request.demand == MISS)
        fail($sformatf("probe of page %h hit (ppn %h); the prefetch TLB must not hold it",
                       request.page, itlb_rsp_ppn));
      // around the fall of rst_n the roots written before it still apply
      if (request.check_value) begin
        if ((clk_state == RUNNING && rst_n) || page_owner.exists(request.page))
          expected_translation = expected_translation_of(request.page);
        else
          expected_translation = translate(
            {registers_before_reset[GCR3_HI][19:0], registers_before_reset[GCR3_LO][31:12], 12'd0},
            {registers_before_reset[NCR3_HI][19:0], registers_before_reset[NCR3_LO][31:12], 12'd0},
            request.page);
        if (!expected_translation.filled)
          fail($sformatf("probe of page %h hit (ppn %h user %b) but its walk faults",
                         request.page, itlb_rsp_ppn, itlb_rsp_user));
        else if (itlb_rsp_ppn !== expected_translation.ppn ||
                 itlb_rsp_user !== expected_translation.user)
          fail($sformatf("probe of page %h gave ppn %h user %b, expected ppn %h user %b",
                         request.page, itlb_rsp_ppn, itlb_rsp_user,
                         expected_translation.ppn, expected_translation.user));
      end
    end

    if (keep_responses && request.valid && itlb_rsp_valid === 1'b1)
      responses.push_back('{request.page, itlb_rsp_hit, itlb_rsp_ppn, itlb_rsp_user});
  end

  probe_pipe[1] = probe_pipe[0];
  probe_pipe[0].valid       = itlb_req_valid;
  probe_pipe[0].page        = itlb_req_vpn;
  probe_pipe[0].demand      = probe_demand;
  probe_pipe[0].check_value = !(unsettled && (unsettled_all || volatile_pages.exists(itlb_req_vpn)));
endfunction

// The fill bus repeats its input two cycles later, reset or not
function automatic void check_fill_bus();
  if (fill_cycles_seen >= 2) begin
    if (fill_out_valid !== fill_valid_history[1])
      fail($sformatf("fill_out_valid %b, expected %b", fill_out_valid, fill_valid_history[1]));
    if (fill_valid_history[1]) begin
      if (fill_out_data !== fill_data_history[1])
        fail("fill_out_data differs from fill_in_data two cycles back");
      fill_last_payload  = fill_data_history[1];
      fill_payload_known = 1;
      fill_payloads_checked++;
    end
    else if (fill_payload_known && fill_out_data !== fill_last_payload)
      fail("fill_out_data changed while fill_out_valid is 0");
  end
  fill_data_history[1]  = fill_data_history[0];
  fill_valid_history[1] = fill_valid_history[0];
  fill_data_history[0]  = fill_in_data;
  fill_valid_history[0] = fill_in_valid;
  fill_cycles_seen++;
endfunction

function automatic void check_reset_outputs();
  if (clk_armed && clk_state == IN_RESET) begin
    if (l2_req_valid !== 1'b0) fail("l2_req_valid not 0 in reset");
    if (l2_rsp_ready !== 1'b0) fail("l2_rsp_ready not 0 in reset");
    if (itlb_rsp_valid !== 1'b0) fail("itlb_rsp_valid not 0 in reset");
  end
endfunction

always @(posedge clk) begin
  #(CHECK_OFFSET);
  check_probe();
  check_fill_bus();
  check_reset_outputs();
end
