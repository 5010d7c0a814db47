package lpm_tb_pkg;
  import lpm_model_pkg::*;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_DROPPED = 3;
  localparam int STATUS_TIMEOUT = 4;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_OWNER_MAP = 16'h0001;
  localparam logic [15:0] ADDRESS_TABLE_COMMAND = 16'h0002;
  localparam logic [15:0] ADDRESS_STAGE0 = 16'h0004;
  localparam logic [15:0] ADDRESS_STAGE1 = 16'h0005;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  typedef struct packed {
    logic [127:0] key;
    logic [7:0] tag;
  } request_t;

  typedef struct packed {
    logic [127:0] prefix;
    int length;
    logic [15:0] next_hop;
  } route_t;

  typedef struct packed {
    logic valid;
    logic [63:0] data;
    int id;
  } slot_t;

  // one accepted lookup and every response that the tables allow for it
  class lookup_record;
    logic [127:0] key;
    logic [7:0] tag;
    answer_t answers [$];
    longint accept_cycle;
    longint first_valid_cycle;

    function new(logic [127:0] key, logic [7:0] tag, longint accept_cycle);
      this.key = key;
      this.tag = tag;
      this.accept_cycle = accept_cycle;
      this.first_valid_cycle = -1;
    endfunction

    function bit allows(answer_t answer);
      foreach (answers[i])
        if (answers[i] == answer)
          return 1;
      return 0;
    endfunction

    function void allow(answer_t answer);
      if (!allows(answer))
        answers.push_back(answer);
    endfunction

    function string text();
      string result;
      result = "";
      foreach (answers[i])
        result = {result, $sformatf(" hit %0d length %0d next hop %h", answers[i].hit, answers[i].length,
                                    answers[i].next_hop)};
      return result;
    endfunction
  endclass

  class ring_result;
    int status;
    logic [63:0] request;
    logic [63:0] response;
    logic [31:0] data;
    longint request_edge;
    realtime request_time;
    longint response_edge;
  endclass

  typedef enum int {
    OPERATION_RAW,
    OPERATION_ACCESS,
    OPERATION_STAGE,
    OPERATION_TABLE_WRITE,
    OPERATION_TABLE_READ,
    OPERATION_SYNC,
    OPERATION_OWNER_MAP,
    OPERATION_CONTROL
  } operation_t;

  class ring_operation;
    operation_t kind;
    logic [1:0] frame_kind;
    logic [15:0] address;
    logic [31:0] data;
    int expect_status;
    change_t change;
    logic [127:0] word;
    ring_result result;
    bit done;

    function new(operation_t kind);
      this.kind = kind;
      this.expect_status = STATUS_OK;
    endfunction
  endclass

  function automatic logic [63:0] ring_frame(logic [1:0] kind, logic [5:0] node, logic [1:0] status,
                                             logic [15:0] address, logic [31:0] data);
    return {kind, node, status, 6'b0, address, data};
  endfunction

  // software's side of the tables: places routes, refuses a third prefix on one bucket, and makes keys
  class table_loader;
    lpm_model shadow;
    route_t routes [$];
    int refused;
    bit used_position [int];
    bit rows_used [int];

    function new(lpm_model shadow);
      this.shadow = shadow;
    endfunction

    function void reset();
      routes.delete();
    endfunction

    function logic [127:0] random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // lengths roughly as in a routing table, most of them from /17 to /64
    function int random_length();
      int pick;
      pick = $urandom_range(99);
      if (pick < 6)
        return $urandom_range(16);
      if (pick < 30)
        return $urandom_range(32, 17);
      if (pick < 60)
        return $urandom_range(48, 33);
      if (pick < 80)
        return $urandom_range(64, 49);
      return $urandom_range(128, 65);
    endfunction

    function insert_t add_route(logic [127:0] prefix, int length, logic [15:0] next_hop);
      insert_t result;
      route_t route;
      result = shadow.insert(prefix, length, next_hop);
      route.prefix = prefix & prefix_mask(length);
      route.length = length;
      route.next_hop = next_hop;
      if (result == INSERT_STORED)
        routes.push_back(route);
      else if (result == INSERT_UPDATED) begin
        foreach (routes[i])
          if (routes[i].prefix == route.prefix && routes[i].length == length)
            routes[i].next_hop = next_hop;
      end else
        refused++;
      return result;
    endfunction

    function void remove_route(int index);
      route_t route;
      int slice;
      int subbank;
      int row;
      logic [63:0] entry;
      route = routes[index];
      if (route.length <= 16) begin
        for (int i = 0; i < 16; i++)
          if (shadow.ternary_valid[i] && int'(shadow.ternary_length[i]) == route.length
              && shadow.ternary_value[i] == route.prefix[127:112])
            shadow.put_ternary(i, 0, shadow.ternary_value[i], route.length, shadow.ternary_next_hop[i]);
      end else begin
        shadow.place(route.prefix, route.length, slice, subbank, row, entry, route.next_hop);
        for (int e = 0; e < 2; e++)
          if (shadow.bucket[slice][subbank][row][64 * e + 16 +: 46] == entry[61:16])
            shadow.put_entry(slice, subbank, row, e, 64'h0);
      end
      routes.delete(index);
    endfunction

    function logic [127:0] key_in(route_t route);
      logic [127:0] mask;
      mask = prefix_mask(route.length);
      return (route.prefix & mask) | (random_key() & ~mask);
    endfunction

    function logic [127:0] key_near(route_t route);
      logic [127:0] key;
      int position;
      key = key_in(route);
      if (route.length > 0) begin
        position = 127 - int'($urandom_range(route.length - 1));
        key[position] = ~key[position];
      end
      return key;
    endfunction

    function logic [127:0] key_mixed(logic [15:0] first_blocks [$]);
      int pick;
      logic [127:0] key;
      pick = $urandom_range(99);
      if (routes.size() > 0 && pick < 55)
        return key_in(routes[$urandom_range(routes.size() - 1)]);
      if (routes.size() > 0 && pick < 80)
        return key_near(routes[$urandom_range(routes.size() - 1)]);
      key = random_key();
      if (first_blocks.size() > 0 && pick < 92)
        key[127:112] = first_blocks[$urandom_range(first_blocks.size() - 1)];
      return key;
    endfunction

    function bit candidates_fit(logic [127:0] key, int bin, int max_candidates);
      logic [6:0] bin_set;
      bin_set = shadow.candidates(key);
      bin_set[bin] = 1;
      return $countones(bin_set) <= max_candidates;
    endfunction

    function void load_random(int count, logic [15:0] first_blocks [$], int max_candidates = 7);
      logic [127:0] prefix;
      int length;
      for (int i = 0; i < count; i++) begin
        prefix = random_key();
        length = random_length();
        if (length > 16 && first_blocks.size() > 0 && $urandom_range(99) < 75)
          prefix[127:112] = first_blocks[$urandom_range(first_blocks.size() - 1)];
        if (length > 16 && !candidates_fit(prefix, length_bin(length), max_candidates))
          continue;
        void'(add_route(prefix, length, 16'($urandom_range(65535, 1))));
      end
    endfunction

    // entries that nearly match a stored route, placed in its bucket's free entry, some with reserved bits set
    function void add_decoys(int count);
      route_t route;
      int slice;
      int subbank;
      int row;
      logic [63:0] entry;
      int free;
      int tail_length;
      for (int i = 0; i < count && routes.size() > 0; i++) begin
        route = routes[$urandom_range(routes.size() - 1)];
        if (route.length <= 16)
          continue;
        shadow.place(route.prefix, route.length, slice, subbank, row, entry, 16'($urandom));
        free = -1;
        for (int e = 1; e >= 0; e--)
          if (shadow.bucket[slice][subbank][row][64 * e + 32 +: 5] == 0)
            free = e;
        if (free < 0)
          continue;
        tail_length = int'(entry[36:32]);
        case ($urandom_range(3))
          0: entry[61:40] = entry[61:40] ^ (22'(1) << $urandom_range(21));
          1: entry[39:37] = entry[39:37] + 3'(1 + $urandom_range(6));
          2: entry[31:16] = entry[31:16] ^ (16'h8000 >> $urandom_range(tail_length - 1));
          default: begin
            tail_length = $urandom_range(16, 1);
            entry[36:32] = 5'(tail_length);
            entry[31:16] = 16'($urandom) & top_mask(tail_length);
          end
        endcase
        entry[63:62] = 2'($urandom);
        shadow.put_entry(slice, subbank, row, free, entry);
      end
    endfunction

    // entries of stored heads in bins whose filter bit is clear at that head, which no lookup may probe
    function void add_hidden(int count);
      route_t route;
      int bin;
      int slice;
      int subbank;
      int row;
      logic [63:0] entry;
      logic [127:0] prefix;
      logic [6:0] bin_set;
      for (int i = 0; i < count && routes.size() > 0; i++) begin
        route = routes[$urandom_range(routes.size() - 1)];
        bin = $urandom_range(6);
        bin_set = shadow.candidates(route.prefix);
        if (bin_set[bin])
          continue;
        prefix = key_in(route);
        shadow.place(prefix, 16 * (bin + 1) + $urandom_range(16, 1), slice, subbank, row, entry, 16'($urandom));
        if (shadow.free_entries(slice, subbank, row) == 0)
          continue;
        shadow.put_entry(slice, subbank, row, shadow.bucket[slice][subbank][row][32 +: 5] == 0 ? 0 : 1, entry);
        routes.push_back('{prefix: prefix & prefix_mask(16 * (bin + 1) + int'(entry[36:32])),
                           length: 16 * (bin + 1) + int'(entry[36:32]), next_hop: entry[15:0]});
      end
    endfunction

    // a key at a filter position that no bin uses yet
    function bit position_free(logic [127:0] key);
      return !used_position.exists(int'(filter_row(key)) * 16 + int'(filter_bit(key))) && shadow.candidates(key) == '0;
    endfunction

    function void take_position(logic [127:0] key);
      used_position[int'(filter_row(key)) * 16 + int'(filter_bit(key))] = 1;
    endfunction

    function logic [127:0] fresh_key();
      logic [127:0] key;
      do
        key = random_key();
      while (!position_free(key));
      take_position(key);
      return key;
    endfunction

    function logic [127:0] fresh_key_with(logic [6:0] bin_set);
      logic [127:0] key;
      key = fresh_key();
      for (int b = 0; b < 7; b++)
        if (bin_set[b])
          shadow.set_filter_bit(key, b);
      return key;
    endfunction

    // a key whose seven heads fall in seven different buckets under the current owner map
    function logic [127:0] spread_key();
      logic [127:0] key;
      logic [6:0][31:0] hashes;
      bit clash;
      do begin
        key = random_key();
        hashes = key_hashes(key);
        clash = !position_free(key);
        for (int a = 0; a < 7; a++)
          for (int b = a + 1; b < 7; b++)
            if (shadow.owner(a) == shadow.owner(b) && hashes[a][9:0] == hashes[b][9:0])
              clash = 1;
      end while (clash);
      take_position(key);
      return key;
    endfunction

    // a fresh key whose candidate bins are exactly the given ones, all on one sub-bank, at rows not yet used
    function logic [127:0] key_on_subbank(logic [6:0] bin_set, int subbank);
      logic [127:0] key;
      logic [6:0][31:0] hashes;
      bit fits;
      do begin
        key = random_key();
        hashes = key_hashes(key);
        fits = position_free(key);
        for (int b = 0; b < 7; b++)
          if (bin_set[b] && (int'(hashes[b][9:8]) != subbank || rows_used.exists(int'(hashes[b][7:0]))))
            fits = 0;
      end while (!fits);
      take_position(key);
      for (int b = 0; b < 7; b++)
        if (bin_set[b]) begin
          rows_used[int'(hashes[b][7:0])] = 1;
          shadow.set_filter_bit(key, b);
        end
      return key;
    endfunction
  endclass

endpackage
