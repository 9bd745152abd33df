// ITP reference model

package itp_model;

  typedef struct packed {
    bit        filled;
    bit [39:0] ppn;
    bit        user;
  } translation_t;

  // Page-table memory

  // One 64-bit entry per 8-byte host physical address, indexed by address bits 51:3
  bit [63:0] memory [bit [48:0]];

  function automatic bit [63:0] read_entry(bit [51:0] address);
    bit [48:0] index = address[51:3];
    if (memory.exists(index)) return memory[index];
    return 64'd0;
  endfunction

  function automatic void write_entry(bit [51:0] address, bit [63:0] value);
    memory[address[51:3]] = value;
  endfunction

  function automatic void clear_memory();
    memory.delete();
  endfunction

  // The walk is a class of static methods, so that the simulator compiles it once
  class walker;

    // Entry fields

    // Present, executable, accessed, and no reserved bit set at the entry's level
    static function bit guest_entry_passes(int level, bit [63:0] entry);
      if (!(entry[0] && !entry[63] && entry[5])) return 0;
      if (level == 4 && entry[7]) return 0;
      if (level == 3 && entry[7] && entry[29:13] != 0) return 0;
      if (level == 2 && entry[7] && entry[20:13] != 0) return 0;
      return 1;
    endfunction

    static function bit host_entry_passes(int level, bit [63:0] entry);
      if (!(entry[0] && entry[2] && entry[8])) return 0;
      if (level == 4) return entry[7:3] == 0;
      if (!is_leaf(level, entry)) return entry[6:3] == 0;
      if (entry[5:3] == 3'd2 || entry[5:3] == 3'd3 || entry[5:3] == 3'd7) return 0;
      if (level == 3 && entry[29:12] != 0) return 0;
      if (level == 2 && entry[20:12] != 0) return 0;
      return 1;
    endfunction

    static function bit is_leaf(int level, bit [63:0] entry);
      return level == 1 || ((level == 3 || level == 2) && entry[7]);
    endfunction

    // Frame of a leaf at the given level, with the page's own low bits below a large page
    static function bit [39:0] leaf_page(int level, bit [63:0] entry, bit [39:0] page);
      bit [39:0] result = entry[51:12];
      for (int b = 0; b < 9 * (level - 1); b++) result[b] = page[b];
      return result;
    endfunction

    // Host dimension

    static function bit translate_host(bit [51:0] ncr3, bit [39:0] guest_page,
                                       output bit [39:0] host_page);
      bit [39:0] table_page = ncr3[51:12];
      host_page = '0;

      // Reject guest physical bits 51:48, the host walk covers only 47:12
      if (guest_page[39:36] != 0) return 0;

      for (int level = 4; level >= 1; level--) begin
        bit [63:0] entry = read_entry({table_page, guest_page[9 * (level - 1) +: 9], 3'b000});
        if (!host_entry_passes(level, entry)) return 0;
        if (is_leaf(level, entry)) begin
          host_page = leaf_page(level, entry, guest_page);
          return 1;
        end
        table_page = entry[51:12];
      end
      return 0;
    endfunction

    // Two-dimensional walk

    static function translation_t translate(bit [51:0] gcr3, bit [51:0] ncr3,
                                            bit [35:0] virtual_page);
      translation_t result = '0;
      bit [39:0] table_page = gcr3[51:12];
      bit [39:0] table_host_page;
      bit [39:0] final_page;
      bit [39:0] host_page;
      bit        user = 1;

      for (int level = 4; level >= 1; level--) begin
        bit [63:0] entry;
        if (!translate_host(ncr3, table_page, table_host_page)) return '0;
        entry = read_entry({table_host_page, virtual_page[9 * (level - 1) +: 9], 3'b000});
        if (!guest_entry_passes(level, entry)) return '0;
        user &= entry[2];
        if (is_leaf(level, entry)) begin
          final_page = leaf_page(level, entry, {4'd0, virtual_page});
          if (!translate_host(ncr3, final_page, host_page)) return '0;
          result.filled = 1;
          result.ppn    = host_page;
          result.user   = user;
          return result;
        end
        table_page = entry[51:12];
      end
      return '0;
    endfunction
  endclass

  function automatic bit guest_entry_passes(int level, bit [63:0] entry);
    return walker::guest_entry_passes(level, entry);
  endfunction

  function automatic bit host_entry_passes(int level, bit [63:0] entry);
    return walker::host_entry_passes(level, entry);
  endfunction

  function automatic bit is_leaf(int level, bit [63:0] entry);
    return walker::is_leaf(level, entry);
  endfunction

  function automatic bit [39:0] leaf_page(int level, bit [63:0] entry, bit [39:0] page);
    return walker::leaf_page(level, entry, page);
  endfunction

  function automatic bit translate_host(bit [51:0] ncr3, bit [39:0] guest_page,
                                        output bit [39:0] host_page);
    return walker::translate_host(ncr3, guest_page, host_page);
  endfunction

  function automatic translation_t translate(bit [51:0] gcr3, bit [51:0] ncr3,
                                             bit [35:0] virtual_page);
    return walker::translate(gcr3, ncr3, virtual_page);
  endfunction

  // Register map

  localparam bit [11:0] CTRL           = 12'h000;
  localparam bit [11:0] LOOKAHEAD      = 12'h004;
  localparam bit [11:0] GCR3_LO        = 12'h008;
  localparam bit [11:0] GCR3_HI        = 12'h00C;
  localparam bit [11:0] NCR3_LO        = 12'h010;
  localparam bit [11:0] NCR3_HI        = 12'h014;
  localparam bit [11:0] INVALIDATE     = 12'h018;
  localparam bit [11:0] STATUS         = 12'h01C;
  localparam bit [11:0] COUNT_CLEAR    = 12'h020;
  localparam bit [11:0] CROSS_OFFERED  = 12'h040;
  localparam bit [11:0] CROSS_TAKEN    = 12'h044;
  localparam bit [11:0] CROSS_DROPPED  = 12'h048;
  localparam bit [11:0] LOOKUP_WAITING = 12'h04C;
  localparam bit [11:0] LOOKUP_ISSUED  = 12'h050;
  localparam bit [11:0] WALKS_STARTED  = 12'h054;
  localparam bit [11:0] WALKS_FILLED   = 12'h058;
  localparam bit [11:0] WALKS_FAULTED  = 12'h05C;
  localparam bit [11:0] WALKS_SQUASHED = 12'h060;
  localparam bit [11:0] L2_READS       = 12'h064;
  localparam bit [11:0] ITLB_PROBES    = 12'h068;
  localparam bit [11:0] ITLB_HITS      = 12'h06C;

  localparam int WALK_CONTEXTS = 6;
  localparam int COUNTERS      = 12;

  function automatic bit [11:0] counter_offset(int number);
    return CROSS_OFFERED + 12'(4 * number);
  endfunction

  function automatic bit register_mapped(bit [11:0] address);
    bit [11:0] offset = {address[11:2], 2'b00};
    return offset <= COUNT_CLEAR || (offset >= CROSS_OFFERED && offset <= ITLB_HITS);
  endfunction

  function automatic bit register_is_counter(bit [11:0] address);
    bit [11:0] offset = {address[11:2], 2'b00};
    return offset >= CROSS_OFFERED && offset <= ITLB_HITS;
  endfunction

  // Bits that hold a written value; zero for read-only and command registers
  function automatic bit [31:0] register_storage_mask(bit [11:0] address);
    case ({address[11:2], 2'b00})
      CTRL:                       return 32'h0000_0077;
      LOOKAHEAD:                  return 32'h0000_0FFF;
      GCR3_LO, NCR3_LO:           return 32'hFFFF_F000;
      GCR3_HI, NCR3_HI:           return 32'h000F_FFFF;
      default:                    return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [31:0] register_reset_value(bit [11:0] address);
    case ({address[11:2], 2'b00})
      LOOKAHEAD: return 32'h0000_0C00;
      STATUS:    return 32'(WALK_CONTEXTS) << 4;
      default:   return 32'h0000_0000;
    endcase
  endfunction

  // Register state; the key is the word offset
  bit [31:0] registers [bit [11:0]];

  function automatic void reset_registers();
    foreach (registers[offset]) registers[offset] = register_reset_value(offset);
  endfunction

  function automatic void init_registers();
    registers.delete();
    registers[CTRL]      = 0;
    registers[LOOKAHEAD] = 0;
    registers[GCR3_LO]   = 0;
    registers[GCR3_HI]   = 0;
    registers[NCR3_LO]   = 0;
    registers[NCR3_HI]   = 0;
    reset_registers();
  endfunction

  // Apply a completed write to the stored registers
  function automatic void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [11:0] offset = {address[11:2], 2'b00};
    bit [31:0] byte_mask;
    bit [31:0] mask;
    if (!registers.exists(offset)) return;
    for (int b = 0; b < 4; b++) byte_mask[8 * b +: 8] = {8{strobe[b]}};
    mask = byte_mask & register_storage_mask(offset);
    registers[offset] = (registers[offset] & ~mask) | (data & mask);
  endfunction

  // Expected read value of a stored register, or of a command register
  function automatic bit [31:0] stored_value(bit [11:0] address);
    bit [11:0] offset = {address[11:2], 2'b00};
    if (registers.exists(offset)) return registers[offset];
    return 0;
  endfunction

  // Whether a write of this data and strobe issues a command
  function automatic bit command_written(bit [11:0] address, bit [11:0] command,
                                         bit [31:0] data, bit [3:0] strobe);
    return {address[11:2], 2'b00} == command && strobe[0] && data[0];
  endfunction

  function automatic bit [51:0] gcr3();
    return {registers[GCR3_HI][19:0], registers[GCR3_LO][31:12], 12'd0};
  endfunction

  function automatic bit [51:0] ncr3();
    return {registers[NCR3_HI][19:0], registers[NCR3_LO][31:12], 12'd0};
  endfunction

  function automatic bit walk_enabled();
    return registers[CTRL][0];
  endfunction

  function automatic bit taken_enabled();
    return registers[CTRL][1];
  endfunction

  function automatic bit sequential_enabled();
    return registers[CTRL][2];
  endfunction

  function automatic bit [11:0] threshold();
    return registers[LOOKAHEAD][11:0];
  endfunction

  function automatic bit [2:0] walk_limit();
    return registers[CTRL][6:4];
  endfunction

  // Whether the limit lets a crossing start, from the contexts busy in the cycle before and
  // whether a walk started then. A limit of 0, or of WALK_CONTEXTS or more, limits nothing.
  function automatic bit walk_may_start(int busy_before, bit started_before, bit [2:0] limit);
    if (limit == 0 || int'(limit) >= WALK_CONTEXTS) return 1;
    return busy_before + int'(started_before) < int'(limit);
  endfunction

  // Contexts busy once the waiting crossings have started as far as the limit lets them,
  // counted from a cycle in which no walk has just started and none ends
  function automatic int walks_after_starts(int busy, int waiting, bit [2:0] limit);
    int busy_before = busy;
    bit started = 0;
    forever begin
      int busy_now = busy_before + int'(started);
      bit start = waiting > 0 && busy_now < WALK_CONTEXTS
                  && walk_may_start(busy_before, started, limit);
      if (!start && !started) return busy_now;
      waiting -= int'(start);
      busy_before = busy_now;
      started = start;
    end
  endfunction

  // Cycles from a context being freed to the start of a crossing that waits for it, with the
  // given contexts busy before the end, or -1 if it stays waiting
  function automatic int cycles_to_start(int busy, bit [2:0] limit);
    if (walk_may_start(busy, 0, limit)) return 0;
    if (walk_may_start(busy - 1, 0, limit)) return 1;
    return -1;
  endfunction

  // Translation of a page under the current roots and memory
  function automatic translation_t translate_current(bit [35:0] virtual_page);
    return translate(gcr3(), ncr3(), virtual_page);
  endfunction

  // Prefetch TLB contents in fill order: 16 slots, a refill overwrites its own slot
  localparam int TLB_ENTRIES = 16;

  bit [35:0] tlb_page  [TLB_ENTRIES];
  bit        tlb_valid [TLB_ENTRIES];
  int        tlb_next = 0;

  function automatic void tlb_empty();
    for (int i = 0; i < TLB_ENTRIES; i++) tlb_valid[i] = 0;
    tlb_next = 0;
  endfunction

  function automatic void tlb_fill(bit [35:0] page);
    for (int i = 0; i < TLB_ENTRIES; i++)
      if (tlb_valid[i] && tlb_page[i] == page) return;
    tlb_page[tlb_next]  = page;
    tlb_valid[tlb_next] = 1;
    tlb_next = (tlb_next + 1) % TLB_ENTRIES;
  endfunction

  function automatic bit tlb_holds(bit [35:0] page);
    for (int i = 0; i < TLB_ENTRIES; i++)
      if (tlb_valid[i] && tlb_page[i] == page) return 1;
    return 0;
  endfunction

endpackage
