// Stimulus of the clk-domain ports

typedef enum bit [1:0] {ANY, HIT, MISS} demand_t;

typedef struct {
  bit [1:0]  valid;
  bit [47:0] address0;
  bit [47:0] address1;
} fetch_t;

typedef struct {
  bit [35:0] page;
  demand_t   demand;
} probe_t;

// Queues served one item a cycle by the driver
fetch_t  fetch_queue [$];
probe_t  probe_queue [$];
int      redirect_requests = 0;
int      fill_percent = 50;
demand_t probe_demand = ANY;

// Page of the last valid slot handed to the fetch queue, and driven on the port
bit [35:0] last_fetch_page  = 0;
bit [35:0] last_driven_page = 0;

function automatic bit [47:0] random_address();
  return {$urandom, $urandom};
endfunction

function automatic void drive_clk_inputs();
  fetch_t f;
  probe_t p;

  // fetch slots, with random addresses in slots that are not valid
  if (fetch_queue.size() != 0) begin
    f = fetch_queue.pop_front();
    if (f.valid[1]) last_driven_page = f.address1[47:12];
    else if (f.valid[0]) last_driven_page = f.address0[47:12];
    fetch_valid = f.valid;
    fetch_addr0 = f.valid[0] ? f.address0 : random_address();
    fetch_addr1 = f.valid[1] ? f.address1 : random_address();
  end
  else begin
    fetch_valid = 0;
    fetch_addr0 = random_address();
    fetch_addr1 = random_address();
  end

  // probe
  if (probe_queue.size() != 0) begin
    p = probe_queue.pop_front();
    itlb_req_valid = 1;
    itlb_req_vpn   = p.page;
    probe_demand   = p.demand;
  end
  else begin
    itlb_req_valid = 0;
    itlb_req_vpn   = 36'(random_address());
    probe_demand   = ANY;
  end

  // redirect
  redirect_valid = redirect_requests > 0;
  if (redirect_requests > 0) redirect_requests--;

  // fill bus, random payload in every cycle
  fill_in_valid = chance(fill_percent);
  for (int i = 0; i < 17; i++) fill_in_data[32 * i +: 32] = $urandom;
  fill_in_data[551:544] = 8'($urandom);
endfunction

always @(posedge clk) begin
  #(DRIVE_OFFSET);
  drive_clk_inputs();
end

// Offer a page as a taken-branch target in slot 0
function automatic void offer_page(bit [35:0] page);
  fetch_t f;
  f.valid    = 2'b01;
  f.address0 = {page, 12'($urandom % 12'h400)};
  f.address1 = random_address();
  fetch_queue.push_back(f);
  last_fetch_page = page;
endfunction

function automatic void fetch_idle(int cycles);
  fetch_t f;
  f.valid = 0;
  f.address0 = 0;
  f.address1 = 0;
  repeat (cycles) fetch_queue.push_back(f);
endfunction

function automatic void probe(bit [35:0] page, demand_t demand = ANY);
  probe_t p;
  p.page   = page;
  p.demand = demand;
  probe_queue.push_back(p);
endfunction

// Wait until every queued probe has been answered
task automatic wait_probes();
  while (probe_queue.size() != 0) clk_tick();
  clk_ticks(4);
endtask

task automatic wait_fetches();
  while (fetch_queue.size() != 0) clk_tick();
  clk_ticks(2);
endtask

// Front end for spaced fetches with walks disabled. The recent-page table then
// holds exactly the queued crossings, so the crossing counters are known.
bit [35:0] recent_model [$];
bit        front_seen     = 0;
bit [35:0] front_previous = 0;
int        model_offered  = 0;
int        model_dropped  = 0;

// After a reset no slot is previous to the next one
function automatic void front_reset();
  recent_model.delete();
  front_seen      = 0;
  last_fetch_page = ~last_fetch_page;
endfunction

function automatic void model_fetch(bit [1:0] valid, bit [47:0] address0, bit [47:0] address1);
  bit [47:0] address [2];
  bit        has [2];
  bit [35:0] candidate [2];
  address[0] = address0;
  address[1] = address1;

  // one candidate per valid slot
  for (int slot = 0; slot < 2; slot++) begin
    bit [35:0] page = address[slot][47:12];
    has[slot] = 0;
    candidate[slot] = 0;
    if (valid[slot]) begin
      if ((!front_seen || page != front_previous) && taken_enabled()) begin
        has[slot] = 1;
        candidate[slot] = page;
      end
      else if (address[slot][11:0] >= threshold() && sequential_enabled()) begin
        has[slot] = 1;
        candidate[slot] = page + 1;
      end
      front_seen     = 1;
      front_previous = page;
    end
  end

  // both candidates meet the table as it stood before either is offered
  if (has[0] && has[1] && candidate[0] == candidate[1]) has[1] = 0;
  for (int slot = 0; slot < 2; slot++)
    foreach (recent_model[i])
      if (recent_model[i] == candidate[slot]) has[slot] = 0;

  // survivors are offered in slot order, each pushing out the oldest of a full queue
  for (int slot = 0; slot < 2; slot++) begin
    if (!has[slot]) continue;
    model_offered++;
    recent_model.push_back(candidate[slot]);
    if (recent_model.size() > 4) begin
      void'(recent_model.pop_front());
      model_dropped++;
    end
  end
endfunction

// Hand a fetch to the queue and to the model, then leave the front end time to settle
function automatic void spaced_fetch(bit [1:0] valid, bit [47:0] address0, bit [47:0] address1);
  fetch_t f;
  f.valid    = valid;
  f.address0 = address0;
  f.address1 = address1;
  fetch_queue.push_back(f);
  if (valid[1]) last_fetch_page = address1[47:12];
  else if (valid[0]) last_fetch_page = address0[47:12];
  model_fetch(valid, address0, address1);
  fetch_idle(8);
endfunction
