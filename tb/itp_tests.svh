// Tests

localparam real RST_MINIMUM     = 5.0 * PCLK_PERIOD;   // plus 8 clk periods, added at run time
localparam real PRESETN_MINIMUM = 4.0 * PCLK_PERIOD;
localparam int  CLEAR_CYCLES    = 256;

// Replays of a squash: L2 latency, first redirect after the marked L2 read, number of
// redirect cycles swept, longest wait for the mark
localparam int  REPLAY_LATENCY = 4;
localparam int  REPLAY_FIRST   = 5;
localparam int  REPLAY_SPAN    = 10;
localparam int  REPLAY_WAIT    = 400;

// Walks that the bench expects the counters to show
int expected_started = 0;
int expected_filled  = 0;
int expected_faulted = 0;

// Walk limit: values tried, values lowered to, cycles for held walks to reach the L2, and the
// cycles from the last read of an ended walk to the first read of the walk that starts in its
// place with no limit
localparam int LIMIT_VALUES [6] = '{0, 1, 2, 5, 6, 7};
localparam int LIMIT_LOWERED [2] = '{2, 5};
localparam int LIMIT_SETTLE     = 150;
int            limit_delay      = -1;
int            idle_reads       = 1;

// Pages taken out of the prefetch TLB by newer fills, in order
bit [35:0] evicted_pages [$];

// Background traffic runs while these are set
bit traffic_run  = 0;
bit register_run = 0;

typedef struct {
  roots_t    roots;
  bit [35:0] bases [$];
  int        pages;
} program_t;

program_t  programs [3];
int        active_program = 0;
bit [47:0] program_counter = 0;
bit [35:0] itlb_pages [$];
bit        workload_run = 0;
longint    workload_fetches = 0;
longint    workload_redirects = 0;
longint    workload_switches = 0;
int        workload_limit = 0;

// Procedures are static methods of a class, so that each is compiled once
class bench;

  static task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    apb_result_t result;
    apb_transfer(1, address, data, strobe, result);
  endtask

  static task reg_read(input bit [11:0] address, output bit [31:0] data, output bit ok);
    apb_result_t result;
    apb_transfer(0, address, 0, 0, result);
    ok   = result.ok;
    data = result.data;
  endtask

  static task reg_check(bit [11:0] address);
    apb_result_t result;
    apb_transfer(0, address, 0, 0, result);
  endtask

  static task read_counter(input bit [11:0] offset, output bit [31:0] value);
    apb_result_t result;
    apb_transfer(0, offset, 0, 0, result);
    value = result.data;
    if (!result.ok) fail($sformatf("counter at %h could not be read", offset));
  endtask

  static task set_roots(bit [51:0] gcr3, bit [51:0] ncr3);
    reg_write(GCR3_LO, gcr3[31:0]);
    reg_write(GCR3_HI, 32'(gcr3[51:32]));
    reg_write(NCR3_LO, ncr3[31:0]);
    reg_write(NCR3_HI, 32'(ncr3[51:32]));
  endtask

  static task invalidate();
    reg_write(INVALIDATE, 32'h1);
  endtask

  // Poll STATUS until no walk runs and no clear is in progress. Under a walk limit a waiting
  // crossing starts two cycles after a walk ends, and STATUS reads idle for those cycles,
  // so the limit test asks for two idle reads in a row.
  static task wait_idle(int polls = 300);
    bit [31:0] status;
    bit        ok;
    int        seen = 0;
    clk_ticks(12);
    for (int i = 0; i < polls; i++) begin
      reg_read(STATUS, status, ok);
      if (!ok || status[1:0] != 2'b00) seen = 0;
      else if (++seen >= idle_reads) return;
    end
    fail("walks or the clear did not finish");
  endtask

  // Compare the counters that the bench can count, in a quiet moment
  static task audit_counters(string label);
    bit [31:0] value [COUNTERS];
    for (int i = 0; i < COUNTERS; i++) read_counter(counter_offset(i), value[i]);
    note($sformatf("%s: offered %0d taken %0d dropped %0d waiting %0d issued %0d started %0d filled %0d faulted %0d squashed %0d l2 %0d probes %0d hits %0d",
                   label, value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                   value[7], value[8], value[9], value[10], value[11]));
    if (value[0] != value[1])
      fail($sformatf("%s: CROSS_TAKEN %0d differs from CROSS_OFFERED %0d", label, value[1], value[0]));
    if (value[5] != value[6] + value[7] + value[8])
      fail($sformatf("%s: WALKS_STARTED %0d is not filled %0d + faulted %0d + squashed %0d",
                     label, value[5], value[6], value[7], value[8]));
    if (value[4] < value[6])
      fail($sformatf("%s: LOOKUP_ISSUED %0d below WALKS_FILLED %0d", label, value[4], value[6]));
    if (counts_valid) begin
      if (value[9] != 32'(count_l2_reads))
        fail($sformatf("%s: L2_READS %0d, the L2 took %0d", label, value[9], count_l2_reads));
      if (value[10] != 32'(count_probes))
        fail($sformatf("%s: ITLB_PROBES %0d, the bench sent %0d", label, value[10], count_probes));
      if (value[11] != 32'(count_hits))
        fail($sformatf("%s: ITLB_HITS %0d, the bench saw %0d", label, value[11], count_hits));
    end
    else note($sformatf("%s: event counts not compared after an edge-case reset", label));
  endtask

  static function real rst_minimum();
    return RST_MINIMUM + 8.0 * clk_period;
  endfunction

  // Wait about the given time, ending 2 ps off the 4 ps grid on which both clocks have their edges
  static task safe_delay(real ns);
    longint now    = longint'($realtime * 1000.0 + 0.5);
    longint target = now + longint'(ns * 1000.0 + 0.5);
    target = target - (target % 4) + 2;
    if (target <= now) target += 4;
    #((target - now) / 1000.0);
  endtask

  // Hold both resets past their minimum, then wait for the clear
  static task start_up();
    rst_n   = 0;
    presetn = 0;
    safe_delay(70.0);
    presetn = 1;
    safe_delay(23.0);
    rst_n = 1;
    front_reset();
    wait_clear();
  endtask

  static task wait_clear(int polls = 200);
    bit [31:0] status;
    bit        ok;
    for (int i = 0; i < polls; i++) begin
      reg_read(STATUS, status, ok);
      if (ok && !status[0]) return;
    end
    fail("STATUS.CLEARING did not fall");
  endtask

  static task configure(roots_t roots, bit [2:0] control);
    set_roots(roots.gcr3, roots.ncr3);
    reg_write(CTRL, 32'(control));
  endtask

  // Pages in some regions of consecutive virtual pages, all mapped
  static function void build_pages(roots_t roots, int regions, int per_region,
                                      ref bit [35:0] pages [$]);
    allocation_mode = 0;
    for (int r = 0; r < regions; r++) begin
      bit [35:0] base = new_virtual_region();
      new_region();
      for (int k = 0; k < per_region; k++) begin
        guest_map(roots, base + 36'(k));
        pages.push_back(base + 36'(k));
      end
    end
  endfunction

  static function void shuffle_pages(ref bit [35:0] pages [$]);
    for (int i = pages.size() - 1; i > 0; i--) begin
      int j = $urandom % (i + 1);
      bit [35:0] t = pages[i];
      pages[i] = pages[j];
      pages[j] = t;
    end
  endfunction

  // Probe every page that the prefetch TLB holds by the model, and the last evicted ones
  static function void probe_tlb_model();
    for (int i = 0; i < TLB_ENTRIES; i++)
      if (tlb_valid[i]) probe(tlb_page[i], HIT);
    for (int i = evicted_pages.size() - 1; i >= 0 && i >= evicted_pages.size() - 3; i--)
      if (!tlb_holds(evicted_pages[i])) probe(evicted_pages[i], MISS);
  endfunction

  static function void model_fill(bit [35:0] page);
    if (!tlb_holds(page) && tlb_valid[tlb_next]) evicted_pages.push_back(tlb_page[tlb_next]);
    tlb_fill(page);
  endfunction

  // Walk one page alone and demand the model's outcome
  static task walk_one(bit [35:0] page, string label);
    translation_t expected = translate_current(page);
    if (page == last_fetch_page) fail($sformatf("bench: page %h offered twice in a row", page));
    offer_page(page);
    wait_fetches();
    wait_idle();
    expected_started++;
    if (expected.filled) begin
      expected_filled++;
      model_fill(page);
    end
    else expected_faulted++;
    probe(page, expected.filled ? HIT : MISS);
    probe_tlb_model();
    wait_probes();
    note($sformatf("walk %-34s page %h: %s", label, page,
                   expected.filled ? $sformatf("ppn %h user %b", expected.ppn, expected.user) : "fault"));
  endtask

  static task check_walk_counters(string label);
    bit [31:0] started, filled, faulted, squashed;
    read_counter(WALKS_STARTED, started);
    read_counter(WALKS_FILLED, filled);
    read_counter(WALKS_FAULTED, faulted);
    read_counter(WALKS_SQUASHED, squashed);
    if (started != 32'(expected_started) || filled != 32'(expected_filled) ||
        faulted != 32'(expected_faulted) || squashed != 0)
      fail($sformatf("%s: walks started %0d filled %0d faulted %0d squashed %0d, expected %0d %0d %0d 0",
                     label, started, filled, faulted, squashed,
                     expected_started, expected_filled, expected_faulted));
  endtask

  // Find the entry of a path at a dimension, step and level
  static function int find_entry(path_entry_t path [$], bit guest, int step, int level);
    foreach (path[i])
      if (path[i].guest == guest && path[i].level == level && (guest || path[i].step == step))
        return i;
    return -1;
  endfunction

  // A fresh page with one entry of its walk made to fail
  static function bit [35:0] fault_page(roots_t roots, bit guest, int step, int level, int kind,
                                        int guest_leaf, int host_leaf);
    path_entry_t path [$];
    bit [35:0]   page;
    int          index;

    new_region();
    allocation_mode   = (!guest && level == 4) ? 2 : 1;
    forced_guest_leaf = guest_leaf;
    forced_host_leaf  = host_leaf;
    page = new_virtual_region() + 36'($urandom % 512);
    guest_map(roots, page);
    forced_guest_leaf = 0;
    forced_host_leaf  = 0;
    allocation_mode   = 0;

    walk_path(roots, page, path);
    index = find_entry(path, guest, step, level);
    if (index < 0) fail($sformatf("bench: no %s entry at step %0d level %0d", guest ? "guest" : "host", step, level));
    else corrupt_entry(path[index], kind);
    return page;
  endfunction

  static task fault_case(roots_t roots, bit guest, int step, int level, int kind,
                         int guest_leaf, int host_leaf);
    bit [35:0] page = fault_page(roots, guest, step, level, kind, guest_leaf, host_leaf);
    walk_one(page, $sformatf("%s L%0d%s %s", guest ? "guest" : "host", level,
                             guest ? "" : $sformatf(" step %0d", step), kind_name(guest, kind)));
  endtask

  // Walk faulting pages six at a time, one in each context, and demand misses
  static task walk_faults(bit [35:0] pages [$], string label);
    for (int first = 0; first < pages.size(); first += WALK_CONTEXTS) begin
      for (int i = first; i < first + WALK_CONTEXTS && i < pages.size(); i++) begin
        if (translate_current(pages[i]).filled) fail($sformatf("bench: page %h does not fault", pages[i]));
        if (pages[i] != last_fetch_page) offer_page(pages[i]);
        expected_started++;
        expected_faulted++;
      end
      wait_fetches();
      wait_idle();
      for (int i = first; i < first + WALK_CONTEXTS && i < pages.size(); i++) probe(pages[i], MISS);
      probe_tlb_model();
      wait_probes();
    end
    note($sformatf("walks: %0d %s, all faulted", pages.size(), label));
  endtask

  // Set a bit of 51:48 in the frame of an entry on a page's guest walk
  static task high_bit_case(roots_t roots, int level, int guest_leaf, string label);
    path_entry_t path [$];
    bit [35:0]   page;
    bit [63:0]   entry;
    int          index;

    new_region();
    allocation_mode   = 1;
    forced_guest_leaf = guest_leaf;
    page = new_virtual_region() + 36'($urandom % 512);
    guest_map(roots, page);
    forced_guest_leaf = 0;
    allocation_mode   = 0;

    walk_path(roots, page, path);
    index = find_entry(path, 1, level, level);
    if (index < 0) begin
      fail($sformatf("bench: no guest entry at level %0d", level));
      return;
    end
    entry = read_entry(path[index].address);
    entry[48 + $urandom % 4] = 1;
    write_entry(path[index].address, entry);
    walk_one(page, label);
  endtask

  // Traffic of fetches and probes over a pool of pages, until traffic_run falls
  static task traffic(bit [35:0] pool [$], int probe_percent, int gap);
    while (traffic_run) begin
      bit [35:0] page = pool[$urandom % pool.size()];
      if (page != last_fetch_page) offer_page(page);
      if (chance(probe_percent)) probe(pool[$urandom % pool.size()], ANY);
      clk_ticks(random_range(1, gap));
    end
  endtask

  // Background register traffic that the resets may cut
  static task register_traffic();
    while (register_run) begin
      case ($urandom % 4)
        0: reg_write(LOOKAHEAD, $urandom, 4'($urandom));
        1: reg_check(LOOKAHEAD);
        2: reg_check(STATUS);
        default: reg_check(GCR3_HI);
      endcase
      pclk_ticks(random_range(0, 3));
    end
  endtask

  // Offer every page of a batch again and demand hits once the walks are done
  static task demand_batch(bit [35:0] batch [$], bit offer = 1);
    if (offer) begin
      bit [35:0] order [$] = batch;
      if (order.size() > 1 && order[0] == last_fetch_page) begin
        order[0] = batch[1];
        order[1] = batch[0];
      end
      // four at a time, so that the queue never overflows and drops one
      foreach (order[i]) begin
        if (order[i] != last_fetch_page) offer_page(order[i]);
        if (i % 4 == 3) begin
          wait_fetches();
          wait_idle();
        end
      end
    end
    wait_fetches();
    wait_idle();
    foreach (batch[i]) begin
      translation_t expected = expected_translation_of(batch[i]);
      probe(batch[i], expected.filled ? HIT : MISS);
    end
    wait_probes();
  endtask

  //----------------------------------------------------------------------------
  // Two-dimensional walks

  static task test_walks();
    roots_t      roots;
    roots_t      saved_roots;
    bit [35:0]   page;
    bit [35:0]   pages [$];
    path_entry_t path [$];
    int          index;

    watchdog_ns = 400000.0;
    l2_behaviour(1, 16, 75, 75);
    start_up();
    roots = new_roots();
    configure(roots, 3'b011);

    // cold and warm walks for every leaf level in both dimensions
    note("walks: leaf levels");
    supervisor_percent = 0;
    for (int guest_leaf = 1; guest_leaf <= 3; guest_leaf++)
      for (int host_leaf = 1; host_leaf <= 3; host_leaf++) begin
        bit [35:0] base = new_virtual_region() + 36'($urandom % 256);
        new_region();
        allocation_mode   = 1;
        forced_guest_leaf = guest_leaf;
        forced_host_leaf  = host_leaf;
        guest_map(roots, base);
        allocation_mode = 0;
        guest_map(roots, base + 1);
        guest_map(roots, base + 512);
        guest_map(roots, base + (36'd1 << 18) + 3);
        forced_guest_leaf = 0;
        forced_host_leaf  = 0;
        walk_one(base, $sformatf("cold, guest L%0d host L%0d leaf", guest_leaf, host_leaf));
        walk_one(base + 1, "warm, next page");
        walk_one(base + 512, "warm, next level-1 table");
        walk_one(base + (36'd1 << 18) + 3, "warm, next level-2 table");
      end

    // a supervisor entry at each guest level, then a page under the cached entries
    note("walks: supervisor entries");
    for (int level = 4; level >= 1; level--) begin
      new_region();
      allocation_mode   = 1;
      forced_guest_leaf = 1;
      page = new_virtual_region() + 36'($urandom % 256);
      guest_map(roots, page);
      guest_map(roots, page + 1);
      forced_guest_leaf = 0;
      allocation_mode   = 0;
      walk_path(roots, page, path);
      index = find_entry(path, 1, level, level);
      corrupt_entry(path[index], 3);
      walk_one(page, $sformatf("supervisor at guest L%0d", level));
      walk_one(page + 1, "warm neighbour");
    end

    // supervisor level-3 entry above user entries: both pages give user 0
    begin
      new_region();
      allocation_mode   = 1;
      forced_guest_leaf = 1;
      page = new_virtual_region() + 36'($urandom % 256);
      guest_map(roots, page);
      guest_map(roots, page + 2);
      forced_guest_leaf = 0;
      allocation_mode   = 0;
      walk_path(roots, page, path);
      corrupt_entry(path[find_entry(path, 1, 3, 3)], 3);
      walk_one(page, "PDPTE supervisor, PDE and PTE user");
      walk_one(page + 2, "second PTE under the cached PDE");
      if (translate_current(page + 2).user != 0) fail("bench: supervisor case built wrong");
    end
    supervisor_percent = 4;

    // guest entries that fail, at every level and for large leaves
    note("walks: guest faults");
    pages.delete();
    for (int level = 4; level >= 1; level--)
      for (int kind = 0; kind < 3; kind++)
        pages.push_back(fault_page(roots, 1, level, level, kind, 1, 0));
    for (int kind = 0; kind < 3; kind++) begin
      pages.push_back(fault_page(roots, 1, 2, 2, kind, 2, 0));
      pages.push_back(fault_page(roots, 1, 3, 3, kind, 3, 0));
    end
    walk_faults(pages, "guest entries failing");

    // host entries that fail, in each host walk after the first and at every level
    note("walks: host faults");
    pages.delete();
    for (int step = 1; step <= 4; step++)
      for (int level = 4; level >= 1; level--)
        for (int kind = 0; kind < 3; kind++)
          pages.push_back(fault_page(roots, 0, step, level, kind, 1, 1));
    for (int kind = 0; kind < 3; kind++) begin
      pages.push_back(fault_page(roots, 0, 4, 2, kind, 1, 2));
      pages.push_back(fault_page(roots, 0, 4, 3, kind, 1, 3));
      pages.push_back(fault_page(roots, 0, 2, 2, kind, 2, 2));
    end
    walk_faults(pages, "host entries failing");

    // reserved bits of the guest (x86-64) and host (EPT) formats, which fault the walk
    note("walks: reserved bits");
    pages.delete();
    pages.push_back(fault_page(roots, 1, 4, 4, 4, 1, 0));
    pages.push_back(fault_page(roots, 1, 3, 3, 4, 3, 0));
    pages.push_back(fault_page(roots, 1, 2, 2, 4, 2, 0));
    for (int step = 1; step <= 4; step++)
      for (int level = 4; level >= 1; level--)
        pages.push_back(fault_page(roots, 0, step, level, 3, 1, 1));
    pages.push_back(fault_page(roots, 0, 4, 2, 3, 1, 2));
    pages.push_back(fault_page(roots, 0, 4, 3, 3, 1, 3));
    pages.push_back(fault_page(roots, 0, 2, 2, 3, 2, 2));
    walk_faults(pages, "reserved bits set");

    // a second page under a guest level-4 entry and a host level-2 entry with a reserved bit
    for (int guest = 0; guest <= 1; guest++) begin
      new_region();
      allocation_mode   = 1;
      forced_guest_leaf = 1;
      forced_host_leaf  = 1;
      page = new_virtual_region() + 36'($urandom % 256);
      guest_map(roots, page);
      guest_map(roots, page + 1);
      forced_guest_leaf = 0;
      forced_host_leaf  = 0;
      allocation_mode   = 0;
      walk_path(roots, page, path);
      corrupt_entry(path[guest ? find_entry(path, 1, 4, 4) : find_entry(path, 0, 4, 2)], guest ? 4 : 3);
      walk_one(page, guest ? "guest L4 reserved bit" : "host L2 of the page, reserved bit");
      walk_one(page + 1, "second page under that entry");
    end

    // failing entries found after cache hits
    note("walks: faults below cached entries");
    for (int kind = 0; kind < 3; kind++) begin
      new_region();
      allocation_mode   = 0;
      forced_guest_leaf = 1;
      forced_host_leaf  = 1;
      page = new_virtual_region() + 36'($urandom % 256);
      guest_map(roots, page);
      guest_map(roots, page + 1);
      guest_map(roots, page + 2);
      forced_guest_leaf = 0;
      forced_host_leaf  = 0;
      walk_one(page, "warm-up");
      walk_path(roots, page + 1, path);
      corrupt_entry(path[find_entry(path, 1, 1, 1)], kind);
      walk_one(page + 1, $sformatf("warm, guest L1 %s", kind_name(1, kind)));
      walk_path(roots, page + 2, path);
      corrupt_entry(path[find_entry(path, 0, 4, 1)], kind);
      walk_one(page + 2, $sformatf("warm, host L1 of the page %s", kind_name(0, kind)));
    end

    // guest physical addresses with a bit in 51:48
    note("walks: guest physical bits 51:48");
    high_bit_case(roots, 4, 1, "level-3 table pointer above 2^48");
    high_bit_case(roots, 3, 1, "level-2 table pointer above 2^48");
    high_bit_case(roots, 2, 1, "level-1 table pointer above 2^48");
    high_bit_case(roots, 1, 1, "4 KiB page above 2^48");
    high_bit_case(roots, 2, 2, "2 MiB page above 2^48");
    high_bit_case(roots, 3, 3, "1 GiB page above 2^48");

    // prefetch TLB replacement: a refill overwrites its own entry, wherever that entry is
    note("walks: prefetch TLB replacement");
    for (int position = 0; position < TLB_ENTRIES; position++) begin
      bit [35:0] first;
      bit [35:0] base;
      bit [35:0] faulting [$];
      new_region();
      allocation_mode   = 0;
      forced_guest_leaf = 1;
      base = new_virtual_region();
      for (int k = 0; k < 18; k++) guest_map(roots, base + 36'(k));
      forced_guest_leaf = 0;
      first = base;
      walk_one(first, "replacement: first");
      for (int k = 1; k <= 14; k++) walk_one(base + 36'(k), "replacement: fill");

      // two more offers push the first page out of the recent-page table
      for (int k = 0; k < 2; k++) faulting.push_back(fault_page(roots, 1, 4, 4, 0, 1, 0));
      walk_faults(faulting, "offers without a fill");

      // move the first page to a new guest physical page and walk it again
      walk_path(roots, first, path);
      index = find_entry(path, 1, 1, 1);
      begin
        bit [63:0] entry = read_entry(path[index].address);
        bit [39:0] moved = {4'd0, new_guest_page()};
        entry[51:12] = moved;
        write_entry(path[index].address, entry);
        host_map(roots.ncr3, moved);
      end
      walk_one(first, "replacement: refill, moved");
      walk_one(base + 15, "replacement: sixteenth");
      walk_one(base + 16, "replacement: evicts the first");
      if (tlb_holds(first)) fail("bench: replacement case built wrong");
    end

    // the host walk of the level-4 table, which needs its own guest root
    note("walks: guest root");
    saved_roots = roots;
    for (int level = 4; level >= 1; level--)
      for (int kind = 0; kind < 3; kind++) begin
        roots_t other = new_roots(roots.ncr3);
        allocation_mode  = 1;
        forced_host_leaf = 1;
        page = new_virtual_region() + 36'($urandom % 512);
        guest_map(other, page);
        forced_host_leaf = 0;
        allocation_mode  = 0;
        walk_path(other, page, path);
        corrupt_entry(path[find_entry(path, 0, 0, level)], kind);
        set_roots(other.gcr3, other.ncr3);
        invalidate();
        evicted_pages.delete();
        walk_one(page, $sformatf("host L%0d of the guest root %s", level, kind_name(0, kind)));
      end

    // a guest root above 2^48 over tables that would alias below it
    begin
      roots_t other = new_roots(roots.ncr3);
      page = new_virtual_region() + 36'($urandom % 512);
      guest_map(other, page);
      other.gcr3[48 + $urandom % 4] = 1;
      set_roots(other.gcr3, other.ncr3);
      invalidate();
      walk_one(page, "guest root above 2^48");
    end

    set_roots(saved_roots.gcr3, saved_roots.ncr3);
    invalidate();
    check_walk_counters("walks");
    audit_counters("walks");
  endtask

  //----------------------------------------------------------------------------
  // Keys that differ in one bit, walked back to back

  // A fresh page whose final guest physical page is the one given
  static function bit [35:0] page_at(roots_t roots, bit [35:0] page, bit [35:0] guest_page);
    path_entry_t path [$];
    int          index;
    bit [63:0]   entry;
    forced_guest_leaf = 1;
    forced_host_leaf  = 1;
    guest_map(roots, page);
    walk_path(roots, page, path);
    index = find_entry(path, 1, 1, 1);
    if (index >= 0) begin
      entry = read_entry(path[index].address);
      entry[51:12] = {4'd0, guest_page};
      write_entry(path[index].address, entry);
      host_map(roots.ncr3, {4'd0, guest_page});
    end
    forced_guest_leaf = 0;
    forced_host_leaf  = 0;
    return page;
  endfunction

  // Walk the first pages of a set of pairs, one in each context, then the second pages
  static task walk_pairs(bit [35:0] firsts [$], bit [35:0] seconds [$]);
    for (int start = 0; start < firsts.size(); start += WALK_CONTEXTS) begin
      bit [35:0] group [$];
      for (int i = start; i < start + WALK_CONTEXTS && i < firsts.size(); i++) begin
        offer_page(firsts[i]);
        group.push_back(firsts[i]);
      end
      wait_fetches();
      wait_idle();
      for (int i = start; i < start + WALK_CONTEXTS && i < seconds.size(); i++) begin
        offer_page(seconds[i]);
        group.push_back(seconds[i]);
      end
      wait_fetches();
      wait_idle();
      foreach (group[i]) probe(group[i], translate_current(group[i]).filled ? HIT : MISS);
      wait_probes();
    end
  endtask

  // Cache keys that the walk of a page fills: guest walk cache, host walk cache, nested TLB
  static function void host_keys(bit [51:0] ncr3, bit [39:0] guest_page, ref bit [63:0] keys [$]);
    bit [39:0] table_page = ncr3[51:12];
    if (guest_page[39:36] != 0) return;
    for (int level = 4; level >= 1; level--) begin
      bit [63:0] entry = read_entry({table_page, guest_page[9 * (level - 1) +: 9], 3'b000});
      bit [35:0] prefix = guest_page[35:0] >> (9 * (level - 1));
      if (!host_entry_passes(level, entry)) return;
      if (is_leaf(level, entry)) begin
        keys.push_back({2'd2, guest_page[7:0], 2'd0, 2'd0, guest_page[35:0], 14'd0});
        return;
      end
      keys.push_back({2'd1, 2'd0, prefix[5:0], 2'd0, 2'(level - 1), prefix, 14'd0});
      table_page = entry[51:12];
    end
  endfunction

  static function void walk_keys(roots_t roots, bit [35:0] page, ref bit [63:0] keys [$]);
    bit [39:0] table_page = roots.gcr3[51:12];
    bit [39:0] host_page;
    for (int level = 4; level >= 1; level--) begin
      bit [63:0] entry;
      bit [35:0] prefix = page >> (9 * (level - 1));
      host_keys(roots.ncr3, table_page, keys);
      if (!translate_host(roots.ncr3, table_page, host_page)) return;
      entry = read_entry({host_page, page[9 * (level - 1) +: 9], 3'b000});
      if (!guest_entry_passes(level, entry)) return;
      if (is_leaf(level, entry)) begin
        host_keys(roots.ncr3, leaf_page(level, entry, {4'd0, page}), keys);
        return;
      end
      keys.push_back({2'd0, 2'd0, prefix[5:0], 2'd0, 2'(level - 1), prefix, 14'd0});
      table_page = entry[51:12];
    end
  endfunction

  // More distinct keys in one set than it has ways; bits 63:52 of a key name its cache and set
  static function bit crowded(bit [63:0] keys [$]);
    bit seen [bit [63:0]];
    int count [bit [11:0]];
    seen.delete();
    count.delete();
    foreach (keys[i]) begin
      if (seen.exists(keys[i])) continue;
      seen[keys[i]] = 1;
      if (!count.exists(keys[i][63:52])) count[keys[i][63:52]] = 0;
      count[keys[i][63:52]]++;
      if (count[keys[i][63:52]] > 4) return 1;
    end
    return 0;
  endfunction

  // Pages around a base page, whose walks need an exact number of L2 reads once the base is walked:
  // the next page on the same guest physical page (1), the page after on the next guest physical
  // page (2), and the page in the next level-1 table, put on the next guest physical page (4).
  static function bit warm_pages(roots_t roots, output bit [35:0] base, output bit [35:0] pages [3]);
    path_entry_t path [$];
    bit [35:0]   frame = 36'({$urandom, $urandom}) & ~36'h1FF | 36'($urandom % 500);
    bit [39:0]   table_page;
    bit [63:0]   entry;
    int          index;

    new_region();
    allocation_mode = 1;
    base = new_virtual_region() + 36'($urandom % 500);
    base[17:9] = 9'($urandom % 500);
    void'(page_at(roots, base, frame));
    pages[0] = page_at(roots, base + 1, frame);
    pages[1] = page_at(roots, base + 2, frame + 1);

    // a second level-1 table on the guest physical page after the first one
    walk_path(roots, base, path);
    index = find_entry(path, 1, 2, 2);
    if (index < 0) return 0;
    entry      = read_entry(path[index].address);
    table_page = entry[51:12];
    if (table_page[8:0] == 9'h1FF || read_entry(path[index].address + 8) != 0) return 0;
    forced_host_leaf = 1;
    host_map(roots.ncr3, table_page + 1);
    forced_host_leaf = 0;
    entry[51:12] = table_page + 1;
    write_entry(path[index].address + 8, entry);
    pages[2] = page_at(roots, base + 512, frame + 2);
    allocation_mode = 0;
    return translate_current(pages[2]).filled;
  endfunction

  static task test_aliases();
    roots_t    roots;
    bit [35:0] page;
    bit [35:0] other;
    bit [35:0] frame;

    watchdog_ns = 600000.0;
    l2_behaviour(1, 4, 90, 90);
    start_up();
    roots = new_roots();
    configure(roots, 3'b011);

    // each pair takes every context in turn over the rounds
    for (int round = 0; round < WALK_CONTEXTS; round++) begin
      bit [35:0] firsts [$];
      bit [35:0] seconds [$];
      allocation_mode = 1;
      for (int i = 0; i < round; i++) begin
        new_region();
        firsts.push_back(page_at(roots, new_virtual_region() + 36'($urandom % 512), 36'({$urandom, $urandom})));
        seconds.push_back(page_at(roots, new_virtual_region() + 36'($urandom % 512), 36'({$urandom, $urandom})));
      end

      // virtual pages one bit apart, above the level-1 index
      for (int b = 9; b < 36; b++) begin
        new_region();
        page  = new_virtual_region() + 36'($urandom % 512);
        other = page ^ (36'd1 << b);
        firsts.push_back(page_at(roots, page, 36'({$urandom, $urandom})));
        seconds.push_back(page_at(roots, other, 36'({$urandom, $urandom})));
      end

      // final guest physical pages one bit apart. Each bit is walked clear then set, and set
      // then clear, so that a key bit stuck at either value finds the first page's entry.
      for (int b = 0; b < 36; b++)
        for (int value = 0; value < 2; value++) begin
          new_region();
          frame    = 36'({$urandom, $urandom});
          frame[b] = 1'(value);
          firsts.push_back(page_at(roots, new_virtual_region() + 36'($urandom % 512), frame));
          seconds.push_back(page_at(roots, new_virtual_region() + 36'($urandom % 512), frame ^ (36'd1 << b)));
        end

      // an entry of one level whose prefix equals the key of a deeper level
      for (int upper = 3; upper <= 4; upper++)
        for (int lower = 2; lower < upper; lower++) begin
          bit [35:0] prefix;
          new_region();
          page   = new_virtual_region() + 36'($urandom % 512);
          prefix = page >> (9 * (upper - 1));
          other  = (prefix << (9 * (lower - 1))) | 36'($urandom % (1 << (9 * (lower - 1))));
          firsts.push_back(page_at(roots, page, 36'({$urandom, $urandom})));
          seconds.push_back(page_at(roots, other, 36'({$urandom, $urandom})));

          new_region();
          frame  = 36'({$urandom, $urandom});
          prefix = frame >> (9 * (upper - 1));
          firsts.push_back(page_at(roots, new_virtual_region() + 36'($urandom % 512), frame));
          seconds.push_back(page_at(roots, new_virtual_region() + 36'($urandom % 512),
                                    (prefix << (9 * (lower - 1))) | 36'($urandom % (1 << (9 * (lower - 1))))));
        end
      allocation_mode = 0;
      note($sformatf("aliases: round %0d, %0d pairs", round, firsts.size()));
      walk_pairs(firsts, seconds);

      // keys of zero right after the caches are cleared
      invalidate();
      new_region();
      page = page_at(roots, 36'($urandom % 512), 36'($urandom % 256));
      walk_one(page, "keys of zero after a clear");
    end

    // exact L2 reads of warm walks, six at a time from empty caches
    note("aliases: L2 reads of warm walks");
    for (int group = 0; group < 8; group++) begin
      bit [35:0] bases [$];
      bit [35:0] warm [$];
      bit [63:0] keys [$];
      longint    reads;
      int        expected [3] = '{1, 2, 4};

      // pages of each kind follow their base, three to a base
      for (int tries = 0; bases.size() < WALK_CONTEXTS; tries++) begin
        bit [35:0] base;
        bit [35:0] pages [3];
        bit [63:0] more [$] = keys;
        if (tries > 50) begin
          fail("bench: no warm pages found");
          return;
        end
        if (!warm_pages(roots, base, pages)) continue;
        walk_keys(roots, base, more);
        for (int k = 0; k < 3; k++) walk_keys(roots, pages[k], more);
        if (crowded(more)) continue;
        keys = more;
        bases.push_back(base);
        for (int k = 0; k < 3; k++) warm.push_back(pages[k]);
      end

      invalidate();
      foreach (bases[i]) offer_page(bases[i]);
      wait_fetches();
      wait_idle();
      for (int k = 0; k < 3; k++) begin
        reads = count_l2_reads;
        for (int i = 0; i < bases.size(); i++) offer_page(warm[3 * i + k]);
        wait_fetches();
        wait_idle();
        if (count_l2_reads - reads != longint'(expected[k] * bases.size()))
          fail($sformatf("warm walks of kind %0d made %0d L2 reads, expected %0d", k,
                         count_l2_reads - reads, expected[k] * bases.size()));
      end
      for (int i = 0; i < warm.size(); i++)
        if (i % 3 != 0) probe(warm[i], HIT);
      wait_probes();
    end
    note("aliases: L2 reads of warm walks checked");

    audit_counters("aliases");
  endtask

  //----------------------------------------------------------------------------
  // Redirects during walks

  static task test_redirect();
    roots_t    roots;
    bit [35:0] pool [$];
    int        next = 0;
    int        rounds = 0;

    watchdog_ns = 400000.0;
    start_up();
    roots = new_roots();
    build_pages(roots, 6, 40, pool);
    shuffle_pages(pool);
    configure(roots, 3'b011);

    for (int offset = 0; offset < 120; offset += (offset < 48 ? 1 : 3)) begin
      bit [35:0] batch [$];
      longint    start;

      // latency fixed in some rounds so that the offset meets every phase of a step
      if (offset % 2 == 0) l2_behaviour(4, 4, 100, 100);
      else l2_behaviour(1, 24, 70, 70);

      // a new set of pages, with an invalidate when the pool runs out
      if (next + 10 > pool.size()) begin
        invalidate();
        shuffle_pages(pool);
        next = 0;
      end
      for (int i = 0; i < 10; i++) batch.push_back(pool[next++]);

      // burst of ten crossings, more than the contexts and the queue hold
      clk_tick();
      start = cycle;
      for (int i = 0; i < 10; i += 2) begin
        fetch_t f;
        f.valid    = 2'b11;
        f.address0 = {batch[i], 12'($urandom % 12'h400)};
        f.address1 = {batch[i + 1], 12'($urandom % 12'h400)};
        fetch_queue.push_back(f);
      end
      last_fetch_page = batch[9];
      for (int i = 0; i < 6; i++) probe(batch[$urandom % 10], ANY);

      // redirect at the swept offset from the first fetch
      while (cycle < start + offset) clk_tick();
      redirect_requests++;
      fetch_idle(4);
      clk_ticks(20);

      // the dropped and squashed pages are walked when offered again
      demand_batch(batch);
      rounds++;
    end
    note($sformatf("redirect: %0d rounds", rounds));
    audit_counters("redirect");

    squash_replays();
  endtask

  // Time after which clk and pclk have their edges at the same times again
  static function longint phase_period_ps();
    longint clk_ps  = longint'(clk_period * 1000.0);
    longint pclk_ps = longint'(PCLK_PERIOD * 1000.0);
    longint a = clk_ps;
    longint b = pclk_ps;
    while (b != 0) begin
      longint t = a % b;
      a = b;
      b = t;
    end
    return clk_ps / a * pclk_ps;
  endfunction

  // Wait for the next start of that period, 2 ps off the 4 ps grid of the clock edges
  static task align_phase();
    longint period = phase_period_ps();
    longint now    = longint'($realtime * 1000.0);
    longint target = (now / period + 1) * period + 2;
    #((target - now) / 1000.0);
  endtask

  // One replay from reset. The pages are offered in turn from cycle delay on, STATUS is
  // read from the given pclk edge after cycle read_at, and the redirect is made in cycle
  // redirect_at; a negative cycle leaves that step out. Returns STATUS.WALKING, and the
  // cycle in which the marked L2 read was first requested.
  static task squash_trial(roots_t roots, bit [35:0] pages [$], int delay, int read_at,
                           int read_edge, int redirect_at, output bit walking,
                           output longint mark);
    longint origin;

    align_phase();
    start_up();
    configure(roots, 3'b011);
    l2_mark_cycle = -1;
    clk_tick();
    origin  = cycle;
    walking = 0;
    fork
      begin
        while (cycle < origin + delay) clk_tick();
        foreach (pages[i]) begin
          fetch_t f;
          f.valid    = 2'b01;
          f.address0 = {pages[i], 12'h000};
          f.address1 = 0;
          fetch_queue.push_back(f);
        end
        last_fetch_page = pages[$];
      end
      if (read_at >= 0) begin
        bit [31:0] status;
        bit        ok;
        while (cycle < origin + read_at) clk_tick();
        pclk_ticks(read_edge);
        reg_read(STATUS, status, ok);
        if (!ok) fail("replay: STATUS could not be read");
        walking = status[1];
      end
      if (redirect_at >= 0) begin
        while (cycle < origin + redirect_at) clk_tick();
        redirect_requests++;
      end
    join
    if (read_at < 0)
      while (l2_mark_cycle < 0 && cycle < origin + REPLAY_WAIT) clk_tick();
    clk_ticks(4);
    mark = l2_mark_cycle < 0 ? -1 : l2_mark_cycle - origin;
  endtask

  // A squashed walk stays busy until its lookups have left the pipeline. With the same walks
  // replayed from reset and STATUS read in one fixed cycle, a redirect one cycle later can
  // therefore never clear STATUS.WALKING where the earlier one left it set. Each context in
  // turn holds a long walk, behind walks that fault at their level-4 guest entry. A first
  // replay finds the cycle in which the long walk requests its own level-4 guest entry, and
  // the read follows it, so that it falls in the lookups after that entry's response.
  static task squash_replays();
    roots_t      roots;
    bit [35:0]   walker;
    bit [35:0]   faulting [$];
    path_entry_t path [$];
    int          index;
    int          trials = 0;

    note("redirect: replays of a squash");
    watchdog_ns = $realtime + 1.0e-3 * phase_period_ps() *
                  (WALK_CONTEXTS * (1 + 4 * REPLAY_SPAN) + 10);
    roots = new_roots();
    allocation_mode   = 2;
    forced_guest_leaf = 1;
    forced_host_leaf  = 1;
    walker = new_virtual_region() + 36'($urandom % 512);
    guest_map(roots, walker);
    forced_guest_leaf = 0;
    forced_host_leaf  = 0;
    allocation_mode   = 0;
    for (int i = 0; i < WALK_CONTEXTS - 1; i++)
      faulting.push_back(new_virtual_region() + 36'($urandom % 512));

    walk_path(roots, walker, path);
    index = find_entry(path, 1, 4, 4);
    if (index < 0) begin
      fail("bench: replay walk built wrong");
      return;
    end
    l2_mark_address = path[index].address;
    l2_mark_on      = 1;
    l2_in_order     = 1;
    l2_behaviour(REPLAY_LATENCY, REPLAY_LATENCY, 100, 100);

    for (int slot = 0; slot < WALK_CONTEXTS; slot++) begin
      bit [35:0] pages [$];
      bit        walking;
      longint    mark;
      longint    unused;

      for (int i = 0; i < slot; i++) pages.push_back(faulting[i]);
      pages.push_back(walker);
      squash_trial(roots, pages, 0, -1, 0, -1, walking, mark);
      trials++;
      if (mark < 0) begin
        fail($sformatf("replay: the walk in context %0d never read its level-4 guest entry", slot));
        continue;
      end

      // Read from the first and from the second pclk edge after the mark, to meet the lookups
      // whatever the phase of pclk. The walks start two cycles late in half the replays, so
      // that the read meets both halves of a four-cycle lookup.
      for (int edge_number = 1; edge_number <= 2; edge_number++)
        for (int delay = 0; delay < 4; delay += 2) begin
          int first = REPLAY_FIRST + (edge_number - 1) * int'($floor(PCLK_PERIOD / clk_period));
          bit seen [$];
          for (int after = first; after < first + REPLAY_SPAN; after++) begin
            squash_trial(roots, pages, delay, int'(mark), edge_number, int'(mark) + after, walking, unused);
            seen.push_back(walking);
            trials++;
          end
          for (int i = 1; i < seen.size(); i++)
            if (seen[i - 1] && !seen[i])
              fail($sformatf("walk in context %0d, read at pclk edge %0d, walks %0d cycles late: STATUS.WALKING is 1 with the redirect %0d cycles after the mark, 0 with it one cycle later",
                             slot, edge_number, delay, first + i - 1));
        end
    end

    l2_mark_on  = 0;
    l2_in_order = 0;
    note($sformatf("redirect: %0d replays of a squash", trials));
    wait_idle();
    audit_counters("redirect replays");
  endtask

  //----------------------------------------------------------------------------
  // Invalidate against fills in flight

  // Change the tables so that one page maps elsewhere; returns the changed entry indices
  static function void remap(roots_t roots, bit [35:0] page, int kind, ref bit [48:0] changed [$]);
    path_entry_t path [$];
    int          index;
    bit [63:0]   entry;

    changed.delete();
    walk_path(roots, page, path);

    // host changes need a 4 KiB host page, as a large one may hold guest tables too
    if (kind >= 2 && find_entry(path, 0, 4, 1) < 0) kind = 0;

    case (kind)
      0: begin
        // guest leaf to another guest physical page
        index = find_entry(path, 1, 1, 1);
        if (index < 0) begin
          foreach (path[i]) if (path[i].guest) index = i;
        end
        entry = read_entry(path[index].address);
        entry[51:12] = path[index].level == 1 ? {4'd0, new_guest_page()}
                                              : {4'd0, new_guest_block(path[index].level)};
        write_entry(path[index].address, entry);
        host_map(roots.ncr3, leaf_page(path[index].level, entry, {4'd0, page}));
        changed.push_back(path[index].address[51:3]);
      end
      1: begin
        // guest level-2 entry to a copy of the level-1 table with the page moved
        int        pointer = find_entry(path, 1, 2, 2);
        int        leaf    = find_entry(path, 1, 1, 1);
        bit [39:0] copy;
        bit [39:0] old_host;
        bit [39:0] new_host;
        if (pointer < 0 || leaf < 0) begin
          remap(roots, page, 0, changed);
          return;
        end
        entry = read_entry(path[pointer].address);
        void'(translate_host(roots.ncr3, entry[51:12], old_host));
        copy = {4'd0, new_guest_page()};
        host_map(roots.ncr3, copy);
        void'(translate_host(roots.ncr3, copy, new_host));
        for (int i = 0; i < 512; i++) begin
          bit [63:0] item = read_entry({old_host, 9'(i), 3'b000});
          if (item != 0) write_entry({new_host, 9'(i), 3'b000}, item);
        end
        begin
          bit [51:0] moved_address = {new_host, page[8:0], 3'b000};
          bit [63:0] moved = read_entry(moved_address);
          moved[51:12] = {4'd0, new_guest_page()};
          write_entry(moved_address, moved);
          host_map(roots.ncr3, moved[51:12]);
        end
        entry[51:12] = copy;
        write_entry(path[pointer].address, entry);
        changed.push_back(path[pointer].address[51:3]);
      end
      2: begin
        // host leaf of the page to another host frame
        index = -1;
        foreach (path[i]) if (!path[i].guest && path[i].step == 4) index = i;
        entry = read_entry(path[index].address);
        entry[51:12] = 40'({$urandom, $urandom});
        write_entry(path[index].address, entry);
        changed.push_back(path[index].address[51:3]);
      end
      default: begin
        // host level-2 entry of the page to a copy of its level-1 table with the page moved
        int        pointer = find_entry(path, 0, 4, 2);
        int        leaf    = find_entry(path, 0, 4, 1);
        bit [39:0] copy    = new_host_page();
        bit [39:0] old_table;
        entry = read_entry(path[pointer].address);
        old_table = entry[51:12];
        for (int i = 0; i < 512; i++) begin
          bit [63:0] item = read_entry({old_table, 9'(i), 3'b000});
          if (item != 0) write_entry({copy, 9'(i), 3'b000}, item);
        end
        begin
          bit [51:0] moved_address = {copy, path[leaf].address[11:0]};
          bit [63:0] moved = read_entry(moved_address);
          moved[51:12] = 40'({$urandom, $urandom});
          write_entry(moved_address, moved);
        end
        entry[51:12] = copy;
        write_entry(path[pointer].address, entry);
        changed.push_back(path[pointer].address[51:3]);
      end
    endcase
  endfunction

  static task test_invalidate();
    roots_t      roots;
    bit [35:0]   pool [$];
    bit [35:0]   walked [$];
    int          next = 0;
    real         shortest = 1.0e9;
    real         longest  = 0.0;

    watchdog_ns = 400000.0;
    l2_behaviour(2, 12, 80, 80);
    start_up();
    roots = new_roots();
    build_pages(roots, 4, 40, pool);
    shuffle_pages(pool);
    configure(roots, 3'b011);

    for (int offset = 0; offset < 50; offset++) begin
      bit [35:0]   batch [$];
      bit [35:0]   target;
      bit [48:0]   changed [$];
      apb_result_t result;
      bit          marked [bit [35:0]];
      translation_t previous_translation;

      if (next + 16 > pool.size()) begin
        shuffle_pages(pool);
        next = 0;
      end

      // fill some pages, one of which is then remapped
      walked.delete();
      for (int i = 0; i < 6; i++) walked.push_back(pool[next++]);
      demand_batch(walked);
      target = walked[$urandom % walked.size()];
      foreach (walked[i]) if (translate_current(walked[i]).filled) target = walked[i];
      previous_translation = translate_current(target);

      // pages whose walks read a changed entry, before or after the change
      unsettled = 1;
      remap(roots, target, offset % 4, changed);

      // map the new guest physical pages of other pages under a changed large page
      foreach (pool[i]) guest_map(roots, pool[i]);
      pages_reading(roots, pool, changed, marked);
      volatile_pages = marked;
      volatile_pages[target] = 1;
      if (translate_current(target) == previous_translation)
        fail($sformatf("bench: remap kind %0d left page %h as it was", offset % 4, target));

      // walks with their responses held at the L2, then released at the swept offset
      for (int i = 0; i < 6; i++) batch.push_back(pool[next++]);
      l2_hold = 1;
      foreach (batch[i]) offer_page(batch[i]);
      clk_ticks(60);
      fork
        begin
          apb_transfer(1, INVALIDATE, 32'h1, 4'hF, result);
        end
        begin
          clk_ticks(offset);
          l2_hold = 0;
        end
      join
      l2_hold = 0;

      // the write completes only after the 256-cycle clear
      if (result.finish - result.start < CLEAR_CYCLES * clk_period)
        fail($sformatf("INVALIDATE completed after %0.1f ns, before the %0d-cycle clear",
                       result.finish - result.start, CLEAR_CYCLES));
      if (result.finish - result.start < shortest) shortest = result.finish - result.start;
      if (result.finish - result.start > longest) longest = result.finish - result.start;

      // nothing from before the write is left; the remapped page is new or absent
      probe(target, ANY);
      foreach (walked[i]) if (walked[i] != target) probe(walked[i], MISS);
      foreach (batch[i]) probe(batch[i], ANY);
      wait_probes();

      // the remapped page and the cut walks are walked again
      batch.push_back(target);
      demand_batch(batch);
    end
    note($sformatf("invalidate: write took %0.1f to %0.1f ns", shortest, longest));
    audit_counters("invalidate");
  endtask

  //----------------------------------------------------------------------------
  // L2 port: order, back-pressure, contexts on one host key

  static task test_l2();
    roots_t    roots;
    roots_t    contexts [3];
    bit [35:0] pool [$];
    bit [35:0] context_pages [3][$];
    int        next = 0;

    watchdog_ns = 400000.0;
    start_up();
    roots = new_roots();
    build_pages(roots, 5, 40, pool);
    shuffle_pages(pool);
    configure(roots, 3'b011);

    // slow responses in any order, ready low for long stretches
    note("l2: slow, reordered, stalled");
    l2_behaviour(1, 120, 50, 40, 2, 200);
    for (int round = 0; round < 6; round++) begin
      bit [35:0] batch [$];
      for (int i = 0; i < 12; i++) batch.push_back(pool[next++]);
      demand_batch(batch);
    end

    // fast back-to-back responses over warm tables
    note("l2: back-to-back");
    l2_behaviour(1, 2, 100, 100);
    for (int round = 0; round < 8; round++) begin
      bit [35:0] batch [$];
      if (next + 12 > pool.size()) begin
        invalidate();
        shuffle_pages(pool);
        next = 0;
      end
      for (int i = 0; i < 12; i++) batch.push_back(pool[next++]);
      demand_batch(batch);
    end

    // three guest contexts on one host key, switched without an invalidate
    note("l2: contexts on one host key");
    l2_behaviour(1, 30, 80, 70);
    for (int c = 0; c < 3; c++) begin
      contexts[c] = c == 0 ? roots : new_roots(roots.ncr3);
      build_pages(contexts[c], 2, 24, context_pages[c]);
      for (int i = 0; i < context_pages[c].size(); i++) page_owner[context_pages[c][i]] = contexts[c];
    end
    for (int round = 0; round < 9; round++) begin
      int        c = round % 3;
      bit [35:0] batch [$];
      wait_idle();
      set_roots(contexts[c].gcr3, contexts[c].ncr3);
      shuffle_pages(context_pages[c]);
      for (int i = 0; i < 10; i++) batch.push_back(context_pages[c][i]);
      demand_batch(batch);
      if (round == 4) invalidate();
    end
    audit_counters("l2");
  endtask

  //----------------------------------------------------------------------------
  // Walk limit

  static function bit [31:0] control_with(bit [2:0] limit, bit [2:0] enables = 3'b011);
    return {25'd0, limit, 1'b0, enables};
  endfunction

  // Pages under the given roots that no walk has seen yet
  static function void fresh_pages(roots_t roots, int count, ref bit [35:0] pages [$]);
    pages.delete();
    repeat (count) begin
      bit [35:0] page = new_virtual_region() + 36'($urandom % 512);
      page_owner[page] = roots;
      pages.push_back(page);
    end
  endfunction

  static task expect_in_flight(int expected, string label);
    clk_ticks(LIMIT_SETTLE);
    if (l2_outstanding() != expected)
      fail($sformatf("%s: %0d walks in flight, expected %0d", label, l2_outstanding(), expected));
  endtask

  static task expect_walking(bit expected, string label);
    bit [31:0] status;
    bit        ok;
    reg_read(STATUS, status, ok);
    if (!ok || status[1] != expected)
      fail($sformatf("%s: STATUS %h, WALKING expected %b", label, status, expected));
  endtask

  static task expect_counter(bit [11:0] offset, bit [31:0] since, int expected, string name,
                             string label);
    bit [31:0] value;
    read_counter(offset, value);
    if (value - since != 32'(expected))
      fail($sformatf("%s: %s rose by %0d, expected %0d", label, name, value - since, expected));
  endtask

  // Let the held walks end one at a time, oldest read first, so that the context that started
  // last ends last. After each, the model gives the walks in flight. A walk that starts must
  // make its first read as long after the last read of the walk that made room as it does
  // with no limit, plus the cycles that the model's start rule adds at this limit.
  static task release_walks(bit [2:0] limit, int in_flight, int waiting, string label,
                            output int first_read);
    first_read = -1;
    l2_in_order = 1;
    while (in_flight > 0) begin
      int now;
      l2_release = 1;
      now = walks_after_starts(in_flight - 1, waiting, limit);
      waiting -= now - (in_flight - 1);
      expect_in_flight(now, label);
      if (now == in_flight && l2_outstanding() == now) begin
        int delay = int'(l2_request_cycle - l2_response_cycle);
        int added = cycles_to_start(in_flight, limit);
        if (delay <= 0) fail($sformatf("%s: no walk started after a walk ended", label));
        else if (limit_delay < 0 && added == 0) limit_delay = delay;
        else if (limit_delay < 0)
          fail($sformatf("bench: %s ran before the delay with no limit was measured", label));
        else if (delay != limit_delay + added)
          fail($sformatf("%s: a waiting walk read the L2 %0d cycles after the walk before it ended, expected %0d (%0d without a limit)",
                         label, delay, limit_delay + added, limit_delay));
        first_read = delay;
      end
      in_flight = now;
    end
    l2_in_order = 0;
  endtask

  // Hold walks of pages that fault at their first read, then let them end one at a time
  static task limit_case(roots_t stuck, bit [2:0] limit);
    bit [35:0] pages [$];
    bit [31:0] started;
    int        in_flight;
    int        first_read;
    string     label = $sformatf("limit %0d", limit);

    fresh_pages(stuck, walks_after_starts(0, WALK_CONTEXTS, limit) + 2, pages);
    reg_write(CTRL, control_with(limit));
    read_counter(WALKS_STARTED, started);
    l2_hold = 1;
    foreach (pages[i]) offer_page(pages[i]);
    in_flight = walks_after_starts(0, pages.size(), limit);
    expect_in_flight(in_flight, label);
    expect_counter(WALKS_STARTED, started, in_flight, "WALKS_STARTED", label);
    expect_walking(1, label);
    release_walks(limit, in_flight, pages.size() - in_flight, label, first_read);
    if (first_read < 0) fail($sformatf("%s: no waiting walk started in the place of an ended one", label));
    l2_hold = 0;
    wait_idle();
    expect_counter(WALKS_STARTED, started, pages.size(), "WALKS_STARTED", label);
    foreach (pages[i]) probe(pages[i], MISS);
    wait_probes();
    note($sformatf("limit: WALK_LIMIT %0d, %0d walks at most, first read %0d cycles after a walk ended",
                   limit, walks_after_starts(0, WALK_CONTEXTS, limit), first_read));
  endtask

  static task test_limit();
    roots_t    roots;
    roots_t    stuck;
    bit [35:0] pool [$];
    bit [35:0] pages [$];
    bit [35:0] later [$];
    bit [31:0] started;
    bit [31:0] squashed;
    int        next = 0;
    longint    reads;

    watchdog_ns = $realtime + 300000.0;
    idle_reads = 2;
    l2_behaviour(2, 2, 100, 100);
    start_up();
    roots = new_roots();
    build_pages(roots, 2, 32, pool);
    shuffle_pages(pool);
    foreach (pool[i]) page_owner[pool[i]] = roots;

    // Roots on the same host key whose guest root has no host entry, so that every walk
    // under them faults at its first read and a held L2 holds each walk on one read
    stuck = new_roots(roots.ncr3);
    set_roots(stuck.gcr3, stuck.ncr3);
    limit_delay = -1;

    // every value of the field, with no limit first for the reference delay
    note("limit: values 0 to 7");
    foreach (LIMIT_VALUES[i]) limit_case(stuck, 3'(LIMIT_VALUES[i]));

    // lowered below the walks in flight: no walk ends early, none starts above the new limit
    note("limit: lowered with walks in flight");
    foreach (LIMIT_LOWERED[i]) begin
      bit [31:0] faulted;
      int        first_read;
      string     label = $sformatf("lowered to %0d", LIMIT_LOWERED[i]);
      fresh_pages(stuck, WALK_CONTEXTS + 2, pages);
      reg_write(CTRL, control_with(0));
      read_counter(WALKS_STARTED, started);
      read_counter(WALKS_FAULTED, faulted);
      l2_hold = 1;
      foreach (pages[i]) offer_page(pages[i]);
      expect_in_flight(WALK_CONTEXTS, "before lowering");
      reg_write(CTRL, control_with(3'(LIMIT_LOWERED[i])));
      expect_in_flight(WALK_CONTEXTS, label);
      expect_counter(WALKS_STARTED, started, WALK_CONTEXTS, "WALKS_STARTED", label);
      expect_counter(WALKS_FAULTED, faulted, 0, "WALKS_FAULTED", label);
      release_walks(3'(LIMIT_LOWERED[i]), WALK_CONTEXTS, 2, label, first_read);
      if (first_read < 0) fail($sformatf("%s: no waiting walk started in the place of an ended one", label));
      l2_hold = 0;
      wait_idle();
    end

    // raised while crossings wait: they start at once, up to the new limit
    note("limit: raised while crossings wait");
    fresh_pages(stuck, 4, pages);
    reg_write(CTRL, control_with(1));
    l2_hold = 1;
    foreach (pages[i]) offer_page(pages[i]);
    expect_in_flight(1, "raised from 1");
    reg_write(CTRL, control_with(3));
    expect_in_flight(3, "raised to 3");
    reg_write(CTRL, control_with(0));
    expect_in_flight(4, "raised to 0");
    l2_hold = 0;
    wait_idle();

    // a redirect empties the queue; crossings after it start only below the limit
    note("limit: redirect with the limit reached");
    fresh_pages(stuck, 4, pages);
    fresh_pages(stuck, 3, later);
    reg_write(CTRL, control_with(2));
    read_counter(WALKS_STARTED, started);
    read_counter(WALKS_SQUASHED, squashed);
    l2_hold = 1;
    foreach (pages[i]) offer_page(pages[i]);
    expect_in_flight(2, "redirect");
    reads = l2_requests_taken;
    redirect_requests++;
    fetch_idle(1);
    foreach (later[i]) offer_page(later[i]);
    expect_in_flight(4, "after the redirect");
    if (l2_requests_taken - reads != 2)
      fail($sformatf("after the redirect: %0d walks started, expected 2", l2_requests_taken - reads));
    l2_hold = 0;
    wait_idle();
    expect_counter(WALKS_STARTED, started, 5, "WALKS_STARTED", "redirect");
    expect_counter(WALKS_SQUASHED, squashed, 2, "WALKS_SQUASHED", "redirect");

    // A redirect in each cycle of one walk at limit 1, with a crossing in the cycle after it.
    // When the redirect meets a lookup, the squashed context is freed in the cycle in which
    // that crossing reaches the queue head, and the crossing must start in the cycle after.
    note("limit: redirects across one walk at limit 1");
    reg_write(CTRL, control_with(1));
    l2_behaviour(4, 4, 100, 100);
    for (int offset = 1; offset <= 40; offset++) begin
      longint start;
      fresh_pages(stuck, 1, pages);
      fresh_pages(stuck, 1, later);
      clk_tick();
      start = cycle;
      offer_page(pages[0]);
      while (cycle < start + offset) clk_tick();
      redirect_requests++;
      fetch_idle(1);
      offer_page(later[0]);
      wait_fetches();
      wait_idle();
      probe(pages[0], MISS);
      probe(later[0], MISS);
      wait_probes();
    end
    l2_behaviour(2, 2, 100, 100);

    // an invalidate: no walk starts while the clear runs, and the limit holds after it
    note("limit: invalidate with the limit reached");
    fresh_pages(stuck, 4, pages);
    fresh_pages(stuck, 3, later);
    reg_write(CTRL, control_with(2));
    read_counter(WALKS_STARTED, started);
    read_counter(WALKS_SQUASHED, squashed);
    l2_hold = 1;
    foreach (pages[i]) offer_page(pages[i]);
    expect_in_flight(2, "invalidate");
    reads = l2_requests_taken;
    fork
      invalidate();
      begin
        clk_ticks(150);
        foreach (later[i]) offer_page(later[i]);
      end
    join
    expect_in_flight(4, "after the invalidate");
    if (l2_requests_taken - reads != 2)
      fail($sformatf("after the invalidate: %0d walks started, expected 2", l2_requests_taken - reads));
    l2_hold = 0;
    wait_idle();
    expect_counter(WALKS_STARTED, started, 5, "WALKS_STARTED", "invalidate");
    expect_counter(WALKS_SQUASHED, squashed, 2, "WALKS_SQUASHED", "invalidate");

    // COUNT_CLEAR leaves the limit and the walks as they are
    note("limit: COUNT_CLEAR");
    fresh_pages(stuck, 3, pages);
    l2_hold = 1;
    foreach (pages[i]) offer_page(pages[i]);
    expect_in_flight(2, "COUNT_CLEAR");
    reg_write(COUNT_CLEAR, 32'h1);
    reg_check(CTRL);
    expect_in_flight(2, "after COUNT_CLEAR");
    expect_walking(1, "after COUNT_CLEAR");
    l2_hold = 0;
    wait_idle();
    expect_counter(WALKS_STARTED, 0, 1, "WALKS_STARTED", "COUNT_CLEAR");
    expect_counter(WALKS_FAULTED, 0, 3, "WALKS_FAULTED", "COUNT_CLEAR");
    expect_counter(WALKS_SQUASHED, 0, 0, "WALKS_SQUASHED", "COUNT_CLEAR");
    expect_counter(L2_READS, 0, 1, "L2_READS", "COUNT_CLEAR");

    // clear again, because the walks counted as ended were started before the first clear
    reg_write(COUNT_CLEAR, 32'h1);

    // bits 6:4 are written through strobe 0 alone, and the other bits read 0
    note("limit: CTRL byte strobes");
    reg_write(CTRL, control_with(1));
    reg_write(CTRL, 32'hFFFF_FF73, 4'b1110);
    reg_check(CTRL);
    fresh_pages(stuck, 3, pages);
    l2_hold = 1;
    foreach (pages[i]) offer_page(pages[i]);
    expect_in_flight(1, "limit 1 kept through strobes 3:1");
    l2_hold = 0;
    wait_idle();
    reg_write(CTRL, 32'hFFFF_FFFF, 4'b0001);
    reg_check(CTRL);
    reg_write(CTRL, 32'h0000_0F8B);
    reg_check(CTRL);
    for (int i = 0; i < 24; i++) begin
      reg_write(CTRL | 12'($urandom % 4), $urandom, 4'($urandom));
      reg_check(CTRL | 12'($urandom % 4));
    end

    // walks that translate, with the reads on the port never more than the limit
    set_roots(roots.gcr3, roots.ncr3);
    for (int limit = 1; limit <= 2; limit++) begin
      bit [35:0] batch [$];
      note($sformatf("limit: translating walks at WALK_LIMIT %0d", limit));
      l2_behaviour(1, 30, 80, 80);
      reg_write(CTRL, control_with(3'(limit)));
      read_counter(WALKS_STARTED, started);
      l2_read_limit = limit;
      for (int i = 0; i < 8; i++) batch.push_back(pool[next++]);
      demand_batch(batch);
      l2_read_limit = 0;
      expect_counter(WALKS_STARTED, started, 8, "WALKS_STARTED", $sformatf("translating at %0d", limit));
    end

    // walks in flight when the limit is lowered still fill the prefetch TLB
    note("limit: lowered with translating walks in flight");
    begin
      bit [35:0] batch [$];
      reg_write(CTRL, control_with(0));
      read_counter(WALKS_SQUASHED, squashed);
      for (int i = 0; i < WALK_CONTEXTS + 2; i++) batch.push_back(pool[next++]);
      l2_hold = 1;
      foreach (batch[i]) offer_page(batch[i]);
      clk_ticks(LIMIT_SETTLE);
      reg_write(CTRL, control_with(1));
      l2_hold = 0;
      demand_batch(batch, 0);
      expect_counter(WALKS_SQUASHED, squashed, 0, "WALKS_SQUASHED", "lowered, translating");
    end

    // redirects swept across the walks, with crossings right behind them
    note("limit: redirects across translating walks");
    invalidate();
    for (int offset = 0; offset < 40; offset++) begin
      bit [35:0] batch [$];
      bit [35:0] behind [$];
      longint    start;
      if (next + 7 > pool.size()) begin
        invalidate();
        shuffle_pages(pool);
        next = 0;
      end
      for (int i = 0; i < 4; i++) batch.push_back(pool[next++]);
      for (int i = 0; i < 3; i++) behind.push_back(pool[next++]);
      if (offset % 2 == 0) l2_behaviour(4, 4, 100, 100);
      else l2_behaviour(1, 12, 80, 80);
      reg_write(CTRL, control_with(3'(1 + offset % 3)));
      clk_tick();
      start = cycle;
      foreach (batch[i]) offer_page(batch[i]);
      while (cycle < start + offset) clk_tick();
      redirect_requests++;
      fetch_idle(1);
      foreach (behind[i]) offer_page(behind[i]);
      foreach (batch[i]) behind.push_back(batch[i]);
      demand_batch(behind);
    end

    audit_counters("limit");

    // a reset of the clk domain clears the limit, and no walk starts in the clear after it
    note("limit: reset");
    reg_write(CTRL, control_with(3));
    start_up_during_clear();
    reg_check(CTRL);
    reg_write(CTRL, control_with(1));
    fresh_pages(roots, 1, pages);
    offer_page(pages[0]);
    clk_ticks(20);
    begin
      bit [31:0] status;
      bit        ok;
      int        checked = 0;
      reg_read(STATUS, status, ok);
      while (ok && status[0]) begin
        if (status[1]) fail($sformatf("STATUS %h: a walk runs during the clear after reset", status));
        read_counter(WALKS_STARTED, started);
        reg_read(STATUS, status, ok);
        if (ok && status[0] && started != 0)
          fail($sformatf("WALKS_STARTED %0d during the clear after reset", started));
        checked++;
      end
      if (checked == 0) fail("bench: the clear after reset ended before the crossing was checked");
      else note($sformatf("limit: %0d STATUS reads in the clear after reset with a crossing waiting", checked));
    end
    wait_clear();
    wait_idle();
    expect_counter(WALKS_STARTED, 0, 1, "WALKS_STARTED", "after the reset");
    idle_reads = 1;
  endtask

  // Reset both domains and return as soon as a register read completes, with the clear running
  static task start_up_during_clear();
    bit [31:0] status;
    bit        ok = 0;
    rst_n   = 0;
    presetn = 0;
    safe_delay(70.0);
    presetn = 1;
    safe_delay(23.0);
    rst_n = 1;
    front_reset();
    for (int i = 0; i < 20 && !ok; i++) reg_read(STATUS, status, ok);
    if (!ok || !status[0]) fail($sformatf("STATUS %h after reset, CLEARING expected", status));
  endtask

  //----------------------------------------------------------------------------
  // rst_n alone

  static task test_reset_clk();
    roots_t    roots;
    bit [35:0] pool [$];

    watchdog_ns = 400000.0;
    l2_behaviour(1, 20, 80, 80);
    start_up();
    roots = new_roots();
    build_pages(roots, 3, 24, pool);
    configure(roots, 3'b011);

    for (int round = 0; round < 6; round++) begin
      real       length = (round % 3 == 1) ? 60.0 + $urandom % 300 : rst_minimum();
      bit [35:0] last_page;
      bit [35:0] batch [$];

      // traffic of every kind
      traffic_run  = 1;
      register_run = 1;
      fork
        traffic(pool, 30, 12);
        register_traffic();
      join_none
      clk_ticks(random_range(400, 1500));

      // a write pending when rst_n falls must not be performed after the reset
      if (round % 2 == 0) begin
        bit [31:0] value = $urandom | 32'h1000;
        register_run = 0;
        while (apb_busy) pclk_tick();
        fork
          begin
            apb_result_t result;
            apb_transfer(1, GCR3_LO, value, 4'hF, result);
          end
        join_none
        pclk_ticks(1 + round % 3);
      end

      note($sformatf("reset_clk: rst_n low for %0.3f ns", length));
      rst_n        = 0;
      traffic_run  = 0;
      register_run = 0;
      fetch_queue.delete();
      probe_queue.delete();
      last_page = last_driven_page;
      safe_delay(6.0);

      // new tables for the same pages once the domain is in reset
      clear_memory();
      used_host_pages.delete();
      foreach (pool[i]) guest_map(roots, pool[i]);

      // an access while the clk domain is in reset ends with an error
      if (length > 40.0) begin
        apb_result_t result;
        fork
          begin
            apb_transfer(0, CTRL, 0, 0, result);
          end
        join_none
      end
      safe_delay(length - 6.0);
      rst_n = 1;
      front_reset();

      // accesses in the first cycles after the reset
      if (round % 3 == 0) begin
        for (int i = 0; i < 6; i++) begin
          fetch_t f;
          f.valid    = 2'b01;
          f.address0 = {pool[0], 12'h010};
          f.address1 = 0;
          fetch_queue.push_back(f);
          probe(pool[i], MISS);
        end
        last_fetch_page = pool[0];
        fork
          begin
            apb_result_t result;
            pclk_tick();
            apb_transfer(0, LOOKAHEAD, 0, 0, result);
          end
        join_none
      end
      wait_probes();
      wait_clear();
      while (apb_busy) pclk_tick();

      // the registers are back at their reset values
      for (int r = 0; r < 6; r++) reg_check(12'(4 * r));
      if (round % 3 == 0) begin
        bit [31:0] offered;
        read_counter(CROSS_OFFERED, offered);
        if (offered != 0) fail($sformatf("CROSS_OFFERED %0d after fetches with TAKEN_EN at 0", offered));
      end

      // the first fetch after the reset is a crossing even on the last page before it
      configure(roots, 3'b011);
      if (round % 3 != 0) begin
        batch.push_back(last_page);
        demand_batch(batch);
      end

      // the walks give the new translations
      batch.delete();
      for (int i = 0; i < 8; i++) batch.push_back(pool[(round * 8 + i) % pool.size()]);
      demand_batch(batch);
      audit_counters($sformatf("reset_clk round %0d", round));
    end

    // a read pending when rst_n falls, with the fall swept across the transfer
    for (real delay = 10.0; delay < 46.0; delay += 2.5) begin
      bit [31:0] value = 32'h100 | ($urandom & 32'hEFF);
      reg_write(LOOKAHEAD, value);
      fork
        begin
          apb_result_t result;
          apb_transfer(0, LOOKAHEAD, 0, 0, result);
        end
      join_none
      @(apb_setup);
      safe_delay(delay);
      rst_n = 0;
      safe_delay(rst_minimum());
      rst_n = 1;
      front_reset();
      wait_clear();
      reg_check(LOOKAHEAD);
    end
    note($sformatf("reset_clk: %0d transfers began in the reset, %0d overlapped one", transfers_in_reset,
                   transfers_overlapped));
  endtask

  //----------------------------------------------------------------------------
  // presetn alone

  static task test_reset_pclk();
    roots_t    roots;
    bit [35:0] pool [$];
    int        next = 0;

    watchdog_ns = 400000.0;
    l2_behaviour(1, 40, 80, 80);
    start_up();
    roots = new_roots();
    build_pages(roots, 4, 30, pool);
    shuffle_pages(pool);
    configure(roots, 3'b011);

    for (int round = 0; round < 8; round++) begin
      real         length = (round % 2 == 0) ? PRESETN_MINIMUM : 40.0 + $urandom % 200;
      bit [35:0]   batch [$];
      apb_result_t result;
      bit [11:0]   target = (round % 3 == 0) ? CTRL : LOOKAHEAD;
      bit [31:0]   value  = (round % 3 == 0) ? 32'h3 : $urandom;

      // walks running across the reset of the APB side, no more than contexts and queue hold
      for (int i = 0; i < 8; i++) batch.push_back(pool[(next++) % pool.size()]);
      foreach (batch[i]) offer_page(batch[i]);

      // a transfer cut by presetn after a swept delay; one round cuts an invalidate
      fork
        begin
          if (round == 5) begin
            apb_transfer(1, INVALIDATE, 32'h1, 4'hF, result);
          end
          else if (round % 4 == 3) begin
            apb_transfer(0, target, 0, 0, result);
          end
          else begin
            apb_transfer(1, target, value, 4'hF, result);
          end
        end
      join_none
      pclk_ticks(1 + round % 4);
      safe_delay(1.0 + 1.3 * round);
      note($sformatf("reset_pclk: presetn low for %0.1f ns", length));
      presetn = 0;
      safe_delay(length);
      presetn = 1;

      // a transfer in the first pclk cycle after the reset completes normally
      while (apb_busy) pclk_tick();
      pclk_tick();
      begin
        apb_result_t first;
        apb_transfer(0, target, 0, 0, first);
        if (!first.ok) fail("read in the first cycle after presetn did not complete");
      end
      if (register_alternatives.size() != 0) fail("bench: cut write left unresolved");

      // a cut invalidate may have squashed the walks, so offer the pages again
      demand_batch(batch, round == 5);
      audit_counters($sformatf("reset_pclk round %0d", round));
      if (round % 3 == 0) reg_write(CTRL, 32'h3);
    end
    note($sformatf("reset_pclk: %0d transfers cut by presetn", transfers_cut));
  endtask

  //----------------------------------------------------------------------------
  // Both resets at their minimum length, swept across an APB transfer

  static task test_reset_both();
    roots_t    roots;
    bit [35:0] pool [$];
    int        next = 0;
    int        iterations = 0;

    watchdog_ns = 400000.0;
    l2_behaviour(1, 3, 100, 100);

    // reset from whatever state the run starts in
    start_up();
    roots = new_roots();
    build_pages(roots, 2, 20, pool);
    configure(roots, 3'b011);

    for (int mode = 0; mode < 3; mode++)
      for (real delay = 0.0; delay < 70.0; delay += 2.9) begin
        apb_result_t result;
        bit [31:0]   value = $urandom;
        bit          clk_reset  = mode != 1;
        bit          pclk_reset = mode != 0;
        bit [35:0]   batch [$];

        // the transfer between the clocks, a write or a read of a written value
        if (iterations % 2 == 1) reg_write(GCR3_HI, value);
        fork
          begin
            apb_transfer(iterations % 2 == 0, GCR3_HI, value, 4'hF, result);
          end
        join_none
        @(apb_setup);
        safe_delay(delay);

        // resets at their minimum length, falling together
        fork
          if (clk_reset) begin
            rst_n = 0;
            safe_delay(rst_minimum());
            rst_n = 1;
            front_reset();
          end
          if (pclk_reset) begin
            presetn = 0;
            safe_delay(PRESETN_MINIMUM);
            presetn = 1;
          end
        join
        while (apb_busy) pclk_tick();

        // the registers read their reset values, or hold theirs over presetn alone
        if (clk_reset) wait_clear();
        reg_check(GCR3_HI);
        reg_check(CTRL);
        reg_check(LOOKAHEAD);
        if (clk_reset) configure(roots, 3'b011);
        else set_roots(roots.gcr3, roots.ncr3);

        // a walk completes
        batch.push_back(pool[next++ % pool.size()]);
        demand_batch(batch);
        iterations++;
      end
    note($sformatf("reset_both: %0d resets", iterations));
    note($sformatf("reset_both: %0d transfers cut, %0d began in the clk reset, %0d overlapped one",
                   transfers_cut, transfers_in_reset, transfers_overlapped));
  endtask

  //----------------------------------------------------------------------------
  // Registers and counters

  static task test_registers();
    roots_t      roots;
    bit [35:0]   pool [$];
    bit [31:0]   value;
    bit          ok;
    apb_result_t result;
    bit [11:0]   stored [6] = '{CTRL, LOOKAHEAD, GCR3_LO, GCR3_HI, NCR3_LO, NCR3_HI};

    watchdog_ns = 300000.0;
    l2_behaviour(1, 10, 80, 80);

    // STATUS shows the clear right after the reset
    rst_n = 0;
    presetn = 0;
    safe_delay(70.0);
    presetn = 1;
    safe_delay(23.0);
    rst_n = 1;
    begin
      real rise = $realtime;
      bit  seen = 0;
      for (int i = 0; i < 60 && !seen; i++) begin
        apb_transfer(0, STATUS, 0, 0, result);
        if (result.ok) begin
          seen = 1;
          if (result.finish < rise + 250.0 && !result.data[0])
            fail($sformatf("STATUS %h at %0.1f ns after reset, CLEARING expected", result.data,
                           result.finish - rise));
        end
      end
    end
    wait_clear();

    // reset values
    note("registers: reset values");
    for (int offset = 0; offset <= 'h6C; offset += 4)
      if (register_mapped(12'(offset))) begin
        reg_read(12'(offset), value, ok);
        if (register_is_counter(12'(offset)) && value != 0)
          fail($sformatf("counter at %h reads %0d after reset", offset, value));
        if (offset == STATUS && value != 32'(WALK_CONTEXTS << 4))
          fail($sformatf("STATUS reads %h when idle", value));
      end

    // stored bits, strobes and ignored address bits
    note("registers: writes with strobes");
    for (int i = 0; i < 60; i++) begin
      bit [11:0] offset = stored[$urandom % 6];
      bit [1:0]  low = 2'($urandom);
      case ($urandom % 4)
        0: reg_write(offset | low, 32'hFFFF_FFFF, 4'hF);
        1: reg_write(offset | low, 32'h0, 4'($urandom));
        default: reg_write(offset | low, $urandom, 4'($urandom));
      endcase
      reg_check(stored[$urandom % 6] | 12'($urandom % 4));
    end
    foreach (stored[i]) reg_check(stored[i]);

    // read-only and command registers take writes without effect
    note("registers: read-only and commands");
    reg_write(STATUS, $urandom);
    reg_check(STATUS);
    for (int i = 0; i < COUNTERS; i++) reg_write(counter_offset(i), $urandom | 1);
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(counter_offset(i), value);
      if (value != 0) fail($sformatf("counter at %h took a write: %0d", counter_offset(i), value));
    end
    reg_check(INVALIDATE);
    reg_check(COUNT_CLEAR);

    // unmapped addresses: error, read data 0, no effect anywhere
    note("registers: unmapped addresses");
    for (int offset = 'h24; offset < 'h100; offset += 4)
      if (!register_mapped(12'(offset))) begin
        reg_read(12'(offset), value, ok);
        reg_write(12'(offset), $urandom, 4'hF);
      end
    for (int i = 0; i < 24; i++) begin
      bit [11:0] offset = 12'('h100 + ($urandom % 'hF00));
      if (i < 8) offset = {4'(1 + $urandom % 15), 8'(stored[i % 6])};
      reg_write(offset, $urandom, 4'hF);
      reg_read(offset, value, ok);
    end
    foreach (stored[i]) reg_check(stored[i]);

    // an INVALIDATE write takes the clear; a write that does not set bit 0 does not
    note("registers: INVALIDATE timing");
    begin
      apb_transfer(1, INVALIDATE, 32'h1, 4'h1, result);
      if (result.finish - result.start < CLEAR_CYCLES * clk_period)
        fail($sformatf("INVALIDATE took %0.1f ns", result.finish - result.start));
      apb_transfer(1, INVALIDATE, 32'hFFFF_FFFE, 4'hF, result);
      if (result.finish - result.start > 150.0)
        fail($sformatf("INVALIDATE with bit 0 clear took %0.1f ns", result.finish - result.start));
      apb_transfer(1, INVALIDATE, 32'h1, 4'hE, result);
      if (result.finish - result.start > 150.0)
        fail($sformatf("INVALIDATE without strobe 0 took %0.1f ns", result.finish - result.start));
    end

    // crossing counters against the front-end model, with walks disabled
    note("registers: crossing counters");
    roots = new_roots();
    build_pages(roots, 2, 10, pool);
    configure(roots, 3'b000);
    for (int phase = 0; phase < 6; phase++) begin
      bit [2:0]  control = phase == 0 ? 3'b010 : phase == 1 ? 3'b100 : 3'b110;
      bit [11:0] limit   = 12'($urandom);
      bit [31:0] counts [3];
      bit [31:0] started;

      reg_write(COUNT_CLEAR, 32'h1);
      model_offered = 0;
      model_dropped = 0;
      reg_write(LOOKAHEAD, 32'(limit));
      reg_write(CTRL, 32'(control));
      for (int i = 0; i < 40; i++) begin
        bit [1:0]  valid = 2'(1 + $urandom % 3);
        bit [35:0] page0 = pool[$urandom % 8];
        bit [35:0] page1 = chance(30) ? page0 : pool[$urandom % 8];
        bit [11:0] offset0 = chance(50) ? limit + 12'($urandom % 64) : 12'($urandom);
        bit [11:0] offset1 = chance(50) ? limit - 12'($urandom % 64) : 12'($urandom);
        spaced_fetch(valid, {page0, offset0}, {page1, offset1});

        // with +trace_front, compare after every fetch to find the first that differs
        if ($test$plusargs("trace_front")) begin
          bit [31:0] seen;
          wait_fetches();
          read_counter(CROSS_OFFERED, seen);
          note($sformatf("phase %0d fetch %0d: valid %b %h %h, offered %0d, model %0d, queue %p",
                         phase, i, valid, {page0, offset0}, {page1, offset1}, seen, model_offered,
                         recent_model));
        end
        if (i == 25) begin
          wait_fetches();
          redirect_requests++;
          recent_model.delete();
          fetch_idle(8);
        end
      end
      wait_fetches();
      read_counter(CROSS_OFFERED, counts[0]);
      read_counter(CROSS_TAKEN, counts[1]);
      read_counter(CROSS_DROPPED, counts[2]);
      read_counter(WALKS_STARTED, started);
      if (counts[0] != 32'(model_offered) || counts[1] != 32'(model_offered) ||
          counts[2] != 32'(model_dropped) || started != 0)
        fail($sformatf("phase %0d: offered %0d taken %0d dropped %0d started %0d, expected %0d %0d %0d 0",
                       phase, counts[0], counts[1], counts[2], started,
                       model_offered, model_offered, model_dropped));

      // the queued crossings are walked once walks are enabled, the dropped ones never
      begin
        bit [35:0] queued [$] = recent_model;
        reg_write(CTRL, 32'({control[2:1], 1'b1}));
        clk_ticks(20);
        wait_idle();
        read_counter(WALKS_STARTED, started);
        if (started != 32'(queued.size()))
          fail($sformatf("phase %0d: %0d walks started from %0d queued crossings", phase, started,
                         queued.size()));
        foreach (pool[i]) begin
          bit in_queue = 0;
          foreach (queued[j]) if (queued[j] == pool[i]) in_queue = 1;
          probe(pool[i], in_queue ? (translate_current(pool[i]).filled ? HIT : MISS) : MISS);
        end
        wait_probes();
      end
      reg_write(CTRL, 32'h0);
      invalidate();
    end

    // walk counters, with a fault among the walks
    note("registers: walk counters");
    reg_write(COUNT_CLEAR, 32'h1);
    expected_started = 0;
    expected_filled  = 0;
    expected_faulted = 0;
    reg_write(CTRL, 32'h3);
    for (int i = 10; i < 20; i++) walk_one(pool[i], "counted");
    fault_case(roots, 1, 2, 2, 0, 1, 0);
    check_walk_counters("registers");
    audit_counters("registers, walks");

    // a walk held at the L2 shows in STATUS, and a redirect squashes it
    note("registers: squash");
    begin
      bit [35:0] page = new_virtual_region();
      bit [31:0] squashed;
      new_region();
      guest_map(roots, page);
      guest_map(roots, page + 1);
      l2_hold = 1;
      offer_page(page);
      clk_ticks(40);
      reg_read(STATUS, value, ok);
      if (!value[1]) fail($sformatf("STATUS %h while a walk waits at the L2", value));

      // WALK_EN low stops new walks but lets this one finish
      reg_write(CTRL, 32'h2);
      offer_page(page + 1);
      clk_ticks(20);
      l2_hold = 0;
      wait_idle();
      probe(page, translate_current(page).filled ? HIT : MISS);
      probe(page + 1, MISS);
      wait_probes();
      reg_write(CTRL, 32'h3);
      wait_idle();
      probe(page + 1, translate_current(page + 1).filled ? HIT : MISS);
      wait_probes();

      // squash by a redirect, then by an invalidate
      reg_write(COUNT_CLEAR, 32'h1);
      page = new_virtual_region();
      new_region();
      guest_map(roots, page);
      guest_map(roots, page + 1);
      l2_hold = 1;
      offer_page(page);
      clk_ticks(40);
      redirect_requests++;
      clk_ticks(10);
      read_counter(WALKS_SQUASHED, squashed);
      if (squashed != 1) fail($sformatf("WALKS_SQUASHED %0d after a redirect of one walk", squashed));
      offer_page(page + 1);
      clk_ticks(40);
      invalidate();
      read_counter(WALKS_SQUASHED, squashed);
      if (squashed != 2) fail($sformatf("WALKS_SQUASHED %0d after an invalidate of one walk", squashed));
      l2_hold = 0;
      wait_idle();
      probe(page, MISS);
      probe(page + 1, MISS);
      wait_probes();
    end

    // COUNT_CLEAR needs bit 0 and its strobe
    note("registers: COUNT_CLEAR");
    probe(pool[0], ANY);
    wait_probes();
    reg_write(COUNT_CLEAR, 32'h1, 4'hE);
    reg_write(COUNT_CLEAR, 32'hFFFF_FFFE, 4'hF);
    read_counter(ITLB_PROBES, value);
    if (value == 0) fail("COUNT_CLEAR without bit 0 set cleared the counters");
    audit_counters("registers");
    reg_write(COUNT_CLEAR, 32'h1);
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(counter_offset(i), value);
      if (value != 0) fail($sformatf("counter at %h reads %0d after COUNT_CLEAR", counter_offset(i), value));
    end
  endtask

  //----------------------------------------------------------------------------
  // APB transfers back to back, apb_psel held from each completing edge

  static function apb_request_t request_of(bit write, bit [11:0] address, bit [31:0] data = 0,
                                           bit [3:0] strobe = 4'hF);
    apb_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.strobe  = write ? strobe : 4'h0;
    request.judge   = 1;
    request.number  = 0;
    return request;
  endfunction

  // Queue a whole chain at once, so that each transfer follows the last with no idle cycle
  static task run_chain(apb_request_t requests [$], output apb_result_t results [$]);
    int numbers [$];
    foreach (requests[i]) begin
      int number;
      apb_post(requests[i].write, requests[i].address, requests[i].data, requests[i].strobe,
               number);
      numbers.push_back(number);
    end
    results.delete();
    foreach (numbers[i]) begin
      apb_result_t result;
      apb_collect(numbers[i], result);
      results.push_back(result);
    end
  endtask

  static function void expect_chained(apb_result_t results [$], string label);
    for (int i = 1; i < results.size(); i++)
      if (!results[i].chained && !results[i].cut && !results[i - 1].cut)
        fail($sformatf("bench: %s transfer %0d was not issued back to back", label, i));
  endfunction

  // Value of a stored register after a write through the strobes
  static function bit [31:0] written(bit [11:0] address, bit [31:0] previous, bit [31:0] data,
                                     bit [3:0] strobe);
    bit [31:0] mask = register_storage_mask(address);
    for (int b = 0; b < 4; b++) if (!strobe[b]) mask[8 * b +: 8] = 0;
    return (previous & ~mask) | (data & mask);
  endfunction

  static task test_apb_back_to_back();
    bit [11:0]    stored [6] = '{CTRL, LOOKAHEAD, GCR3_LO, GCR3_HI, NCR3_LO, NCR3_HI};
    apb_request_t chain [$];
    apb_result_t  results [$];
    roots_t       roots;
    bit [35:0]    pool [$];
    int           next = 0;
    bit [31:0]    status;
    bit           ok;

    // The registers test runs first, unchanged, because this run took its place among the
    // bench's twelve runs.
    test_registers();
    watchdog_ns = $realtime + 200000.0;
    apb_back_to_back = 1;
    start_up();

    // write then read of one register
    note("apb_back_to_back: write then read");
    for (int i = 0; i < 24; i++) begin
      bit [11:0] offset   = stored[i % 6];
      bit [31:0] value    = $urandom;
      bit [3:0]  strobe   = i < 6 ? 4'hF : 4'($urandom);
      bit [31:0] expected = written(offset, registers[offset], value, strobe);
      chain.delete();
      chain.push_back(request_of(1, offset | 12'($urandom % 4), value, strobe));
      chain.push_back(request_of(0, offset | 12'($urandom % 4)));
      run_chain(chain, results);
      expect_chained(results, "write-read");
      if (results[0].error || results[1].error || results[1].data != expected)
        fail($sformatf("write %h strobe %b then read of %h: pslverr %b %b, read %h, expected %h",
                       value, strobe, offset, results[0].error, results[1].error, results[1].data,
                       expected));
    end

    // read then write, and a read to see the write
    note("apb_back_to_back: read then write");
    for (int i = 0; i < 12; i++) begin
      bit [11:0] offset   = stored[(i + 3) % 6];
      bit [31:0] previous = registers[offset];
      bit [31:0] value    = $urandom;
      bit [3:0]  strobe   = 4'($urandom);
      chain.delete();
      chain.push_back(request_of(0, offset));
      chain.push_back(request_of(1, offset, value, strobe));
      chain.push_back(request_of(0, offset));
      run_chain(chain, results);
      expect_chained(results, "read-write");
      if (results[0].data != previous || results[2].data != written(offset, previous, value, strobe))
        fail($sformatf("read %h then write %h strobe %b of %h: read %h before and %h after",
                       previous, value, strobe, offset, results[0].data, results[2].data));
    end

    // random chains of every kind of access, judged by the register model
    note("apb_back_to_back: random chains");
    for (int i = 0; i < 30; i++) begin
      chain.delete();
      repeat (random_range(2, 6)) begin
        bit [11:0] offset = stored[$urandom % 6] | 12'($urandom % 4);
        case ($urandom % 8)
          0, 1:    chain.push_back(request_of(1, offset, $urandom, 4'($urandom)));
          2, 3:    chain.push_back(request_of(0, offset));
          4:       chain.push_back(request_of(0, chance(50) ? STATUS : counter_offset($urandom % COUNTERS)));
          5:       chain.push_back(request_of(1, chance(50) ? STATUS : INVALIDATE, $urandom & ~32'h1));
          default: chain.push_back(request_of($urandom % 2, 12'h0F0 | 12'($urandom % 16), $urandom));
        endcase
      end
      run_chain(chain, results);
      expect_chained(results, "random");
    end
    foreach (stored[i]) reg_check(stored[i]);

    // INVALIDATE followed at once by STATUS, with walks held at the L2
    note("apb_back_to_back: INVALIDATE then STATUS");
    roots = new_roots();
    build_pages(roots, 2, 12, pool);
    configure(roots, 3'b011);
    for (int round = 0; round < 3; round++) begin
      l2_hold = 1;
      for (int i = 0; i < 4; i++) offer_page(pool[next + i]);
      clk_ticks(40);
      reg_read(STATUS, status, ok);
      if (!ok || !status[1]) fail($sformatf("STATUS %h while walks wait at the L2", status));

      // bit 0 clear: no clear, and the walks go on
      chain.delete();
      chain.push_back(request_of(1, INVALIDATE, 32'hFFFF_FFFE));
      chain.push_back(request_of(0, STATUS));
      run_chain(chain, results);
      expect_chained(results, "INVALIDATE-STATUS");
      if (results[1].error || results[1].data != ((WALK_CONTEXTS << 4) | 32'h2))
        fail($sformatf("STATUS %h right after an INVALIDATE write with bit 0 clear", results[1].data));

      // bit 0 set: the write completes after the clear, so STATUS shows neither clear nor walk
      chain.delete();
      chain.push_back(request_of(1, INVALIDATE, 32'h1 | ($urandom & ~32'h1), round == 1 ? 4'h1 : 4'hF));
      chain.push_back(request_of(0, STATUS));
      run_chain(chain, results);
      expect_chained(results, "INVALIDATE-STATUS");
      if (results[0].error || results[0].finish - results[0].start < CLEAR_CYCLES * clk_period)
        fail($sformatf("INVALIDATE ended after %0.1f ns, pslverr %b", results[0].finish - results[0].start,
                       results[0].error));
      if (results[1].error || results[1].data != (WALK_CONTEXTS << 4))
        fail($sformatf("STATUS %h right after INVALIDATE, expected %h", results[1].data,
                       WALK_CONTEXTS << 4));

      // the squashed walks filled nothing
      l2_hold = 0;
      wait_idle();
      for (int i = 0; i < 4; i++) probe(pool[next + i], MISS);
      wait_probes();
      next += 4;
    end

    // transfers from the first pclk cycle after presetn, some behind a chain that it cut
    note("apb_back_to_back: first cycle after presetn");
    for (int round = 0; round < 6; round++) begin
      bit [11:0]    offset = stored[round];
      bit [31:0]    value  = $urandom;
      apb_request_t cut_chain [$];
      apb_result_t  cut_results [$];
      real          rise;

      while (apb_busy) pclk_tick();
      if (round % 2 == 1) begin
        cut_chain.push_back(request_of(1, offset, $urandom));
        cut_chain.push_back(request_of(1, offset, $urandom));
        cut_chain.push_back(request_of(0, offset));
        fork
          run_chain(cut_chain, cut_results);
        join_none
        pclk_ticks(random_range(2, 10));
        safe_delay(1.0 + 0.7 * round);
      end
      else pclk_tick();
      presetn = 0;
      safe_delay(PRESETN_MINIMUM);

      // release on a tick or inside a cycle; the chain starts in the first whole cycle
      pclk_tick();
      if (round >= 2) safe_delay(1.0 + $urandom % 8);
      presetn = 1;
      rise = $realtime;
      if (round >= 2) pclk_tick();
      chain.delete();
      chain.push_back(request_of(1, offset, value));
      chain.push_back(request_of(0, offset));
      chain.push_back(request_of(0, stored[(round + 1) % 6]));
      run_chain(chain, results);
      expect_chained(results, "presetn");
      while (apb_busy) pclk_tick();

      // every transfer from the release on completes normally, the first in its first cycle
      begin
        apb_result_t after [$] = results;
        real         first = results[0].start;
        foreach (cut_results[i])
          if (cut_results[i].start >= rise) begin
            after.push_back(cut_results[i]);
            if (cut_results[i].start < first) first = cut_results[i].start;
          end
        if (first - rise > PCLK_PERIOD)
          fail($sformatf("bench: first transfer after presetn began %0.1f ns after it", first - rise));
        foreach (after[i])
          if (after[i].error || after[i].timeout)
            fail($sformatf("transfer after presetn, from %0.1f ns, ended with pslverr %b timeout %b",
                           after[i].start - rise, after[i].error, after[i].timeout));
      end
      if (results[1].data != written(offset, 0, value, 4'hF))
        fail($sformatf("write %h then read of %h after presetn returned %h", value, offset,
                       results[1].data));
      if (register_alternatives.size() != 0) fail("bench: cut write left unresolved");
    end

    // transfers from the first pclk cycle after rst_n: errors while the reset state crosses
    note("apb_back_to_back: first cycle after rst_n");
    for (int round = 0; round < 6; round++) begin
      bit [31:0] value = $urandom | 32'h1;
      real       rise;
      int        errors = 0;

      reg_write(GCR3_HI, 32'h0);
      pclk_tick();
      rst_n = 0;
      safe_delay(rst_minimum());
      pclk_tick();
      if (round % 2 == 1) safe_delay(1.0 + $urandom % 8);
      rst_n = 1;
      rise = $realtime;
      front_reset();
      if (round % 2 == 1) pclk_tick();
      chain.delete();
      chain.push_back(request_of(1, GCR3_HI, value));
      chain.push_back(request_of(0, GCR3_HI));
      chain.push_back(request_of(1, LOOKAHEAD, $urandom));
      for (int i = 0; i < 5; i++) chain.push_back(request_of(0, stored[(round + i) % 6]));
      run_chain(chain, results);
      expect_chained(results, "rst_n");

      // the first ends with an error and no effect; once one completes, every later one does
      if (!results[0].error || results[0].data != 0)
        fail($sformatf("write in the first cycle after rst_n: pslverr %b prdata %h",
                       results[0].error, results[0].data));
      foreach (results[i]) begin
        if (results[i].error) errors++;
        if (i > 0 && results[i].error && !results[i - 1].error)
          fail($sformatf("transfer %0d after rst_n, from %0.1f ns, failed after one that completed",
                         i, results[i].start - rise));
      end
      if (errors == results.size()) fail("every transfer after rst_n ended with pslverr");
      if (errors > 0)
        note($sformatf("apb_back_to_back: %0d of %0d transfers after rst_n ended with pslverr, the last from %0.1f ns",
                       errors, results.size(), results[errors - 1].start - rise));
      wait_clear();
      reg_check(GCR3_HI);
    end

    if (apb_chained == 0 || apb_setups_after_completion < apb_chained)
      fail($sformatf("bench: %0d transfers chained, %0d setup phases seen right after a completion",
                     apb_chained, apb_setups_after_completion));
    note($sformatf("apb_back_to_back: %0d transfers back to back, %0d setup phases right after a completion",
                   apb_chained, apb_setups_after_completion));
  endtask

  // Sustained workload

  static function bit [47:0] program_target(int reach);
    program_t  code = programs[active_program];
    int        region  = $urandom % code.bases.size();
    bit [35:0] page    = code.bases[region] + 36'($urandom % code.pages);
    bit [11:0] offset  = 12'($urandom) & 12'hFFC;

    // near targets stay in the current region, a few pages away
    if (reach == 0) begin
      foreach (code.bases[r])
        if (program_counter[47:12] >= code.bases[r] &&
            program_counter[47:12] < code.bases[r] + 36'(code.pages))
          region = r;
      page = program_counter[47:12] + 36'($urandom % 9) - 36'd4;
      if (page < code.bases[region]) page = code.bases[region];
      if (page >= code.bases[region] + 36'(code.pages))
        page = code.bases[region] + 36'(code.pages - 1);
    end
    return {page, offset};
  endfunction

  // Advance the fetch address past one slot
  static function void program_step();
    program_t code = programs[active_program];
    int       roll    = $urandom % 1000;

    // taken branches: mostly within the page, some to nearby pages, a few far
    if (roll < 80) program_counter = {program_counter[47:12], 12'($urandom) & 12'hFFC};
    else if (roll < 96) program_counter = program_target(0);
    else if (roll < 100) program_counter = program_target(1);
    else begin
      bit [47:0] next = (program_counter & ~48'h1F) + 48'd32;
      bit        in_region = 0;
      foreach (code.bases[r])
        if (next[47:12] >= code.bases[r] && next[47:12] < code.bases[r] + 36'(code.pages))
          in_region = 1;
      program_counter = in_region ? next : program_target(1);
    end
  endfunction

  // The iTLB probes a page it has not seen lately
  static function void itlb_touch(bit [35:0] page);
    foreach (itlb_pages[i]) if (itlb_pages[i] == page) return;
    itlb_pages.push_back(page);
    if (itlb_pages.size() > 24) void'(itlb_pages.pop_front());
    probe(page, ANY);
  endfunction

  static task fetch_stream();
    while (workload_run) begin
      fetch_t f;
      int     roll = $urandom % 100;
      clk_tick();
      if (fetch_queue.size() > 2) continue;
      f.valid    = roll < 5 ? 2'b00 : roll < 12 ? 2'b01 : roll < 14 ? 2'b10 : 2'b11;
      f.address0 = random_address();
      f.address1 = random_address();
      if (f.valid[0]) begin
        f.address0 = program_counter;
        program_step();
      end
      if (f.valid[1]) begin
        f.address1 = program_counter;
        program_step();
      end
      fetch_queue.push_back(f);
      workload_fetches++;
      if (f.valid[0]) itlb_touch(f.address0[47:12]);
      if (f.valid[1]) itlb_touch(f.address1[47:12]);
    end
  endtask

  // Redirects now and then, each restarting fetch elsewhere
  static task redirect_stream();
    while (workload_run) begin
      clk_ticks(random_range(1500, 5000));
      if (!workload_run) break;
      redirect_requests++;
      program_counter = program_target(1);
      workload_redirects++;
    end
  endtask

  static task switch_program(int next);
    bit new_host_key = programs[next].roots.ncr3 != programs[active_program].roots.ncr3;
    redirect_requests++;
    active_program  = next;
    program_counter = program_target(1);
    itlb_pages.delete();
    reg_write(GCR3_LO, programs[next].roots.gcr3[31:0]);
    reg_write(GCR3_HI, 32'(programs[next].roots.gcr3[51:32]));
    if (new_host_key) begin
      reg_write(NCR3_LO, programs[next].roots.ncr3[31:0]);
      reg_write(NCR3_HI, 32'(programs[next].roots.ncr3[51:32]));
      invalidate();
    end
    workload_switches++;
  endtask

  // Register traffic: status and counter reads, threshold and enable changes, context switches
  static task register_stream(longint switch_every);
    longint next_switch = cycle + switch_every;
    bit [31:0] value;
    bit        ok;
    while (workload_run) begin
      pclk_ticks(random_range(5, 40));
      if (!workload_run) break;
      if (cycle >= next_switch) begin
        switch_program((active_program + 1 + $urandom % 2) % 3);
        next_switch = cycle + switch_every;
        continue;
      end
      case ($urandom % 10)
        0: reg_write(LOOKAHEAD, 32'h200 + $urandom % 32'h700);
        1: reg_write(CTRL, (chance(80) ? 32'h7 : (chance(50) ? 32'h3 : 32'h5)) | (32'(workload_limit) << 4));
        2: reg_check(LOOKAHEAD);
        3: reg_read(12'h0F0 | 12'($urandom % 4), value, ok);
        4, 5: reg_check(STATUS);
        default: begin
          bit [11:0] offset = counter_offset($urandom % COUNTERS);
          reg_read(offset, value, ok);
        end
      endcase
    end
  endtask

  static task test_workload();
    int        run_cycles = 60000;
    longint    window_start;
    longint    window;
    bit [31:0] counters [COUNTERS];
    roots_t    shared;

    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("walk_limit=%d", workload_limit));
    if (workload_limit < 0 || workload_limit > 7) fail($sformatf("walk_limit %0d is not a WALK_LIMIT value", workload_limit));
    watchdog_ns = 200000.0 + run_cycles * clk_period * 3.0;
    l2_behaviour(20, 70, 90, 85);
    fill_percent = 60;
    start_up();

    // three programs, two of them on one host key
    shared = new_roots();
    for (int p = 0; p < 3; p++) begin
      bit [35:0] pages [$];
      programs[p].roots = p == 0 ? shared : p == 1 ? new_roots(shared.ncr3) : new_roots();
      programs[p].pages = 40;
      allocation_mode = 0;
      guest_large_percent = p == 2 ? 40 : 15;
      host_large_percent  = p == 1 ? 40 : 15;
      for (int r = 0; r < 5; r++) begin
        bit [35:0] base = new_virtual_region();
        programs[p].bases.push_back(base);
        new_region();
        for (int k = 0; k < programs[p].pages; k++) begin
          guest_map(programs[p].roots, base + 36'(k));
          page_owner[base + 36'(k)] = programs[p].roots;
          pages.push_back(base + 36'(k));
        end
      end

      // a few code pages that fault, by entries of their own
      for (int k = 0; k < 4; k++) begin
        path_entry_t path [$];
        bit [35:0] page = pages[$urandom % pages.size()];
        int        index;
        walk_path(programs[p].roots, page, path);
        index = k % 2 == 0 ? find_entry(path, 1, 1, 1) : find_entry(path, 0, 4, 1);
        if (index >= 0) corrupt_entry(path[index], $urandom % 3);
      end
    end
    guest_large_percent = 20;
    host_large_percent  = 20;

    active_program  = 0;
    program_counter = program_target(1);
    configure(programs[0].roots, 3'b111);
    if (workload_limit != 0) reg_write(CTRL, 32'h7 | (32'(workload_limit) << 4));
    reg_write(LOOKAHEAD, 32'h400);
    reg_write(COUNT_CLEAR, 32'h1);
    window_start = cycle;
    note("workload: running");

    workload_run = 1;
    fork
      fetch_stream();
      redirect_stream();
      register_stream(longint'(run_cycles / 4));
    join_none
    clk_ticks(run_cycles);
    workload_run = 0;
    wait_fetches();
    while (apb_busy) pclk_tick();
    wait_idle();
    wait_probes();

    window = cycle - window_start;
    for (int i = 0; i < COUNTERS; i++) read_counter(counter_offset(i), counters[i]);
    $display("crossings offered %0d taken %0d dropped %0d", counters[0], counters[1], counters[2]);
    $display("lookups waiting %0d issued %0d", counters[3], counters[4]);
    $display("walks started %0d filled %0d faulted %0d squashed %0d", counters[5], counters[6],
             counters[7], counters[8]);
    $display("l2 reads %0d, probes %0d, hits %0d", counters[9], counters[10], counters[11]);
    $display("fetch cycles %0d, redirects %0d, context switches %0d, fill payloads %0d",
             workload_fetches, workload_redirects, workload_switches, fill_payloads_checked);
    $display("WALK_LIMIT %0d over %0d cycles: walks started %0.1f and L2 reads %0.1f per 10,000 cycles",
             workload_limit, window, 10000.0 * counters[5] / window, 10000.0 * counters[9] / window);

    if (counters[0] == 0) fail("workload offered no crossing");
    else $display("FIGURE crossing_rate_permille %0d", longint'(counters[1]) * 1000 / longint'(counters[0]));
    if (counters[3] == 0) fail("workload had no waiting lookup");
    else $display("FIGURE lookup_rate_permille %0d", longint'(counters[4]) * 1000 / longint'(counters[3]));
    audit_counters("workload");
  endtask

endclass
