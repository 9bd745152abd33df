// Page-table builder

package itp_tables;
  import itp_model::*;

function automatic bit chance(int percent);
  return ($urandom % 100) < percent;
endfunction

// Guest physical pages are handed out by region. Regions differ in bits 35:27,
// so each has host entries of its own from level 4 down.
int        region_count         = 0;
int        subregion_count      = 0;
int        virtual_region_count = 0;
bit [35:0] guest_cursor         = 0;

// 0 hands out pages in turn, 1 gives each page a level-3 index of its own,
// 2 gives each page a region of its own
int allocation_mode = 0;

// Shape of new mappings
int guest_large_percent = 20;
int host_large_percent  = 20;
int supervisor_percent  = 4;
int forced_guest_leaf   = 0;
int forced_host_leaf    = 0;

bit used_host_pages [bit [39:0]];

typedef struct {
  bit [51:0] gcr3;
  bit [51:0] ncr3;
} roots_t;

typedef struct {
  bit        guest;
  int        step;
  int        level;
  bit [51:0] address;
} path_entry_t;

function automatic bit [8:0] region_index(int number);
  return 9'((number * 167 + 11) % 512);
endfunction

function automatic void new_region();
  guest_cursor = {region_index(region_count), 9'($urandom % 256), 9'($urandom), 9'($urandom % 256)};
  region_count++;
endfunction

function automatic void new_subregion();
  guest_cursor = {guest_cursor[35:27], 9'((subregion_count * 37 + 300) % 512), 9'($urandom), 9'($urandom % 256)};
  subregion_count++;
endfunction

function automatic void advance_allocation();
  case (allocation_mode)
    1: new_subregion();
    2: new_region();
    default: ;
  endcase
endfunction

function automatic bit [35:0] new_guest_page();
  bit [35:0] page;
  advance_allocation();
  page = guest_cursor;
  guest_cursor++;
  return page;
endfunction

// An aligned block for a large guest page of the given level
function automatic bit [35:0] new_guest_block(int level);
  bit [35:0] size = 36'd1 << (9 * (level - 1));
  bit [35:0] page;
  advance_allocation();
  guest_cursor = (guest_cursor + size - 1) & ~(size - 1);
  page = guest_cursor;
  guest_cursor += size;
  return page;
endfunction

function automatic bit [39:0] new_host_page();
  bit [39:0] page;
  do page = 40'({$urandom, $urandom}); while (used_host_pages.exists(page) || page == 0);
  used_host_pages[page] = 1;
  return page;
endfunction

// A virtual region: a level-4 index of its own
function automatic bit [35:0] new_virtual_region();
  bit [35:0] base = {9'((virtual_region_count * 211 + 5) % 512), 9'($urandom), 9'($urandom % 448), 9'd0};
  virtual_region_count++;
  return base;
endfunction

function automatic roots_t new_roots(bit [51:0] ncr3 = 0);
  roots_t roots;
  roots.ncr3 = ncr3 != 0 ? ncr3 : {new_host_page(), 12'd0};
  new_region();
  roots.gcr3 = {4'd0, new_guest_page(), 12'd0};
  return roots;
endfunction

// Entries, with the fields that the walk ignores set at random

function automatic bit [63:0] guest_entry(int level, bit [39:0] frame, bit leaf);
  bit [63:0] entry = {$urandom, $urandom};
  entry[0]     = 1;
  entry[2]     = !chance(supervisor_percent);
  entry[5]     = 1;
  entry[63]    = 0;
  entry[51:12] = frame;
  if (level == 3 || level == 2) entry[7] = leaf;

  // keep the reserved bits clear
  if (level == 4) entry[7] = 0;
  if (level == 3 && leaf) entry[29:13] = 0;
  if (level == 2 && leaf) entry[20:13] = 0;
  return entry;
endfunction

function automatic bit [63:0] host_entry(int level, bit [39:0] frame, bit leaf);
  bit [63:0] entry = {$urandom, $urandom};
  entry[0]     = 1;
  entry[2]     = 1;
  entry[8]     = 1;
  entry[51:12] = frame;
  if (level == 3 || level == 2) entry[7] = leaf;

  // keep the reserved bits clear, and give a leaf a valid memory type
  if (level == 4) entry[7:3] = 0;
  else if (level != 1 && !leaf) entry[6:3] = 0;
  else begin
    if (entry[5:3] == 3'd2 || entry[5:3] == 3'd3 || entry[5:3] == 3'd7) entry[5:3] = 3'd6;
    if (level == 3) entry[29:12] = 0;
    if (level == 2) entry[20:12] = 0;
  end
  return entry;
endfunction

function automatic int pick_host_leaf();
  if (forced_host_leaf != 0) return forced_host_leaf;
  if (chance(host_large_percent)) return chance(70) ? 2 : 3;
  return 1;
endfunction

function automatic int pick_guest_leaf();
  if (forced_guest_leaf != 0) return forced_guest_leaf;
  if (chance(guest_large_percent)) return chance(75) ? 2 : 3;
  return 1;
endfunction

// The walks over the tables are static methods, kept once by the simulator
class builder;
  // Map a guest physical page in the host tables unless it is mapped already
  static function void host_map(bit [51:0] ncr3, bit [39:0] guest_page);
    bit [39:0] table_page = ncr3[51:12];
    int        leaf_level = pick_host_leaf();
    for (int level = 4; level >= 1; level--) begin
      bit [51:0] address = {table_page, guest_page[9 * (level - 1) +: 9], 3'b000};
      bit [63:0] entry   = read_entry(address);
      if (entry == 0) begin
        if (level <= leaf_level) begin
          write_entry(address, host_entry(level, 40'({$urandom, $urandom}), 1));
          return;
        end
        entry = host_entry(level, new_host_page(), 0);
        write_entry(address, entry);
      end
      if (!host_entry_passes(level, entry) || is_leaf(level, entry)) return;
      table_page = entry[51:12];
    end
  endfunction

  // Map a guest virtual page, with its guest tables mapped in the host
  static function void guest_map(roots_t roots, bit [35:0] virtual_page);
    bit [39:0] table_page = roots.gcr3[51:12];
    bit [39:0] table_host_page;
    int        leaf_level = pick_guest_leaf();
    for (int level = 4; level >= 1; level--) begin
      bit [51:0] address;
      bit [63:0] entry;
      host_map(roots.ncr3, table_page);
      if (!translate_host(roots.ncr3, table_page, table_host_page)) return;
      address = {table_host_page, virtual_page[9 * (level - 1) +: 9], 3'b000};
      entry   = read_entry(address);
      if (entry == 0) begin
        if (level <= leaf_level) begin
          bit [39:0] frame = level == 1 ? {4'd0, new_guest_page()} : {4'd0, new_guest_block(level)};
          if (level > 1) frame = frame | 40'($urandom % (1 << (9 * (level - 1))));
          entry = guest_entry(level, frame, 1);
        end
        else entry = guest_entry(level, {4'd0, new_guest_page()}, 0);
        write_entry(address, entry);
      end
      if (!guest_entry_passes(level, entry)) return;
      if (is_leaf(level, entry)) begin
        host_map(roots.ncr3, leaf_page(level, entry, {4'd0, virtual_page}));
        return;
      end
      table_page = entry[51:12];
    end
  endfunction

  // Entries that a walk reads, in order, up to the first that fails
  static function bit host_path(bit [51:0] ncr3, bit [39:0] guest_page, int step,
                                   ref path_entry_t path [$], output bit [39:0] host_page);
    bit [39:0] table_page = ncr3[51:12];
    host_page = 0;
    if (guest_page[39:36] != 0) return 0;
    for (int level = 4; level >= 1; level--) begin
      bit [51:0] address = {table_page, guest_page[9 * (level - 1) +: 9], 3'b000};
      bit [63:0] entry   = read_entry(address);
      path.push_back('{0, step, level, address});
      if (!host_entry_passes(level, entry)) return 0;
      if (is_leaf(level, entry)) begin
        host_page = leaf_page(level, entry, guest_page);
        return 1;
      end
      table_page = entry[51:12];
    end
    return 0;
  endfunction

  static function void walk_path(roots_t roots, bit [35:0] virtual_page, ref path_entry_t path [$]);
    bit [39:0] table_page = roots.gcr3[51:12];
    bit [39:0] host_page;
    path.delete();
    for (int level = 4; level >= 1; level--) begin
      bit [51:0] address;
      bit [63:0] entry;
      if (!host_path(roots.ncr3, table_page, 4 - level, path, host_page)) return;
      address = {host_page, virtual_page[9 * (level - 1) +: 9], 3'b000};
      entry   = read_entry(address);
      path.push_back('{1, level, level, address});
      if (!guest_entry_passes(level, entry)) return;
      if (is_leaf(level, entry)) begin
        void'(host_path(roots.ncr3, leaf_page(level, entry, {4'd0, virtual_page}), 4, path, host_page));
        return;
      end
      table_page = entry[51:12];
    end
  endfunction

  // Entry indices that the walks of some pages read
  static function void pages_reading(roots_t roots, bit [35:0] pages [$], bit [48:0] changed [$],
                                        ref bit marked [bit [35:0]]);
    bit touched [bit [48:0]];
    foreach (changed[i]) touched[changed[i]] = 1;
    foreach (pages[i]) begin
      path_entry_t path [$];
      walk_path(roots, pages[i], path);
      foreach (path[j])
        if (touched.exists(path[j].address[51:3])) begin
          marked[pages[i]] = 1;
          break;
        end
    end
  endfunction
endclass

function automatic void host_map(bit [51:0] ncr3, bit [39:0] guest_page);
  builder::host_map(ncr3, guest_page);
endfunction

function automatic void guest_map(roots_t roots, bit [35:0] virtual_page);
  builder::guest_map(roots, virtual_page);
endfunction

function automatic void walk_path(roots_t roots, bit [35:0] virtual_page, ref path_entry_t path [$]);
  builder::walk_path(roots, virtual_page, path);
endfunction

// Make one check of an entry fail: 0 present, 1 executable, 2 accessed, 3 supervisor (guest)
// or reserved (host), 4 reserved (guest). A reserved bit exists in a guest entry only at
// level 4 and in a large leaf; in a host leaf it may be a memory type of 2, 3 or 7.
function automatic void corrupt_entry(path_entry_t item, int kind);
  bit [63:0] entry = read_entry(item.address);
  bit        leaf  = item.level == 1 || ((item.level == 3 || item.level == 2) && entry[7]);
  if (item.guest)
    case (kind)
      0: entry[0]  = 0;
      1: entry[63] = 1;
      2: entry[5]  = 0;
      3: entry[2]  = 0;
      4: begin
        if (item.level == 4) entry[7] = 1;
        else if (item.level == 3 && leaf) entry[13 + $urandom % 17] = 1;
        else if (item.level == 2 && leaf) entry[13 + $urandom % 8] = 1;
        else $fatal(1, "bench: guest L%0d entry has no reserved bit", item.level);
      end
      default: ;
    endcase
  else
    case (kind)
      0: entry[0] = 0;
      1: entry[2] = 0;
      2: entry[8] = 0;
      3: begin
        if (item.level == 4) entry[3 + $urandom % 5] = 1;
        else if (!leaf) entry[3 + $urandom % 4] = 1;
        else if (item.level == 1 || chance(50)) entry[5:3] = ($urandom % 3 == 0) ? 3'd2 : ($urandom % 2 == 0) ? 3'd3 : 3'd7;
        else if (item.level == 3) entry[12 + $urandom % 18] = 1;
        else entry[12 + $urandom % 9] = 1;
      end
      default: ;
    endcase
  write_entry(item.address, entry);
endfunction

function automatic string kind_name(bit guest, int kind);
  if (guest) case (kind)
    0: return "non-present";
    1: return "NX";
    2: return "non-accessed";
    3: return "supervisor";
    default: return "reserved bit";
  endcase
  case (kind)
    0: return "non-readable";
    1: return "non-executable";
    2: return "non-accessed";
    default: return "reserved bit or memory type";
  endcase
endfunction

function automatic void pages_reading(roots_t roots, bit [35:0] pages [$], bit [48:0] changed [$],
                                      ref bit marked [bit [35:0]]);
  builder::pages_reading(roots, pages, changed, marked);
endfunction

endpackage
