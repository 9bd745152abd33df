// L2 model of the page-table port

typedef struct {
  bit        busy;
  bit [51:0] address;
  longint    due;
} l2_read_t;

l2_read_t l2_reads [8];

// Behaviour, set by the tests
int l2_latency_min      = 2;
int l2_latency_max      = 30;
int l2_ready_percent    = 80;
int l2_response_percent = 80;
int l2_stall_percent    = 0;
int l2_stall_length     = 100;
bit l2_hold             = 0;
bit l2_in_order         = 0;

// Responses let through one at a time while l2_hold is set
int l2_release          = 0;

// Most reads outstanding at once; 0 leaves it unchecked
int l2_read_limit       = 0;

// Cycles of the last response taken and of the last request taken
longint l2_response_cycle = -1;
longint l2_request_cycle  = -1;

// Cycle in which a marked read is first requested
bit        l2_mark_on      = 0;
bit [51:0] l2_mark_address = 0;
longint    l2_mark_cycle   = -1;

int        l2_stall_left       = 0;
bit        l2_presenting       = 0;
bit        l2_previous_valid   = 0;
bit        l2_previous_ready   = 0;
bit [51:0] l2_previous_address = 0;
bit [2:0]  l2_previous_id      = 0;
longint    l2_requests_taken   = 0;
longint    l2_responses_taken  = 0;

initial foreach (l2_reads[i]) l2_reads[i] = '{0, 0, 0};

function automatic int l2_outstanding();
  int count = 0;
  foreach (l2_reads[i]) count += l2_reads[i].busy;
  return count;
endfunction

function automatic void l2_step();
  int ready_ids [$];
  bit ready;

  // The L2 is reset with the block and drops every read
  if (rst_n !== 1'b1) begin
    foreach (l2_reads[i]) l2_reads[i].busy = 0;
    l2_presenting     = 0;
    l2_rsp_valid      = 0;
    l2_req_ready      = 0;
    l2_previous_valid = 0;
    l2_stall_left     = 0;
    return;
  end

  // request rules while the block runs
  if (clk_state == RUNNING) begin
    if (l2_previous_valid && !l2_previous_ready) begin
      if (l2_req_valid !== 1'b1)
        fail($sformatf("l2 request id %0d withdrawn before l2_req_ready", l2_previous_id));
      else if (l2_req_addr !== l2_previous_address || l2_req_id !== l2_previous_id)
        fail($sformatf("l2 request changed while waiting: id %0d addr %h -> id %0d addr %h",
                       l2_previous_id, l2_previous_address, l2_req_id, l2_req_addr));
    end
    if (l2_req_valid === 1'b1 && l2_reads[l2_req_id].busy)
      fail($sformatf("l2_req_id %0d issued while still outstanding", l2_req_id));
    if (l2_req_valid === 1'b1 && l2_req_addr[2:0] !== 3'd0)
      fail($sformatf("l2_req_addr %h not 8-byte aligned", l2_req_addr));
  end

  // present a due response and hold it until taken
  if (!l2_presenting && (!l2_hold || l2_release > 0) && chance(l2_response_percent)) begin
    foreach (l2_reads[i])
      if (l2_reads[i].busy && l2_reads[i].due <= cycle) ready_ids.push_back(i);
    if (ready_ids.size() != 0) begin
      int id = ready_ids[$urandom % ready_ids.size()];
      // answer the read that fell due first, so that a replay meets the same order
      if (l2_in_order)
        foreach (ready_ids[i])
          if (l2_reads[ready_ids[i]].due < l2_reads[id].due ||
              (l2_reads[ready_ids[i]].due == l2_reads[id].due && ready_ids[i] < id))
            id = ready_ids[i];
      l2_presenting = 1;
      if (l2_hold) l2_release--;
      l2_rsp_id     = 3'(id);
      l2_rsp_pte    = read_entry(l2_reads[id].address);
    end
  end
  l2_rsp_valid = l2_presenting;
  if (!l2_presenting) begin
    l2_rsp_id  = 3'($urandom);
    l2_rsp_pte = {$urandom, $urandom};
  end
  else if (l2_rsp_ready === 1'b1) begin
    l2_reads[l2_rsp_id].busy = 0;
    l2_presenting = 0;
    l2_responses_taken++;
    l2_response_cycle = cycle;
  end

  // ready by chance, or low through a long stall
  if (l2_stall_left > 0) begin
    l2_stall_left--;
    ready = 0;
  end
  else if (l2_stall_percent > 0 && chance(l2_stall_percent)) begin
    l2_stall_left = random_range(l2_stall_length / 2, l2_stall_length);
    ready = 0;
  end
  else ready = chance(l2_ready_percent);
  l2_req_ready = ready;

  if (l2_mark_on && l2_mark_cycle < 0 && l2_req_valid === 1'b1 && l2_req_addr === l2_mark_address)
    l2_mark_cycle = cycle;

  if (l2_req_valid === 1'b1 && ready) begin
    l2_reads[l2_req_id] = '{1, l2_req_addr, cycle + random_range(l2_latency_min, l2_latency_max)};
    l2_requests_taken++;
    count_l2_reads++;
    l2_request_cycle = cycle;
    if (l2_read_limit > 0 && l2_outstanding() > l2_read_limit)
      fail($sformatf("%0d L2 reads outstanding, over the walk limit of %0d", l2_outstanding(),
                     l2_read_limit));
  end

  l2_previous_valid   = l2_req_valid === 1'b1;
  l2_previous_ready   = ready;
  l2_previous_address = l2_req_addr;
  l2_previous_id      = l2_req_id;
endfunction

always @(posedge clk) begin
  #(DRIVE_OFFSET);
  l2_step();
end

// Set the L2's behaviour in one call
function automatic void l2_behaviour(int latency_min, int latency_max, int ready_percent,
                                     int response_percent, int stall_percent = 0,
                                     int stall_length = 100);
  l2_latency_min      = latency_min;
  l2_latency_max      = latency_max;
  l2_ready_percent    = ready_percent;
  l2_response_percent = response_percent;
  l2_stall_percent    = stall_percent;
  l2_stall_length     = stall_length;
endfunction
