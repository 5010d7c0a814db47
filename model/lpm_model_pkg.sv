package lpm_model_pkg;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h1EDC6F41;
  localparam logic [13:0] OWNER_MAP_RESET = 14'h3FE4;

  typedef struct packed {
    logic hit;
    logic [7:0] length;
    logic [15:0] next_hop;
  } answer_t;

  localparam answer_t MISS = '0;

  typedef enum int {
    CHANGE_BUCKET,
    CHANGE_FILTER,
    CHANGE_TERNARY,
    CHANGE_OWNER_MAP
  } change_kind_t;

  // one table or register write as the ring performs it
  typedef struct packed {
    change_kind_t kind;
    logic [1:0] slice;
    logic [1:0] subbank;
    logic [7:0] row;
    logic [127:0] word;
  } change_t;

  typedef enum int {
    INSERT_STORED,
    INSERT_UPDATED,
    INSERT_REFUSED
  } insert_t;

  // hash H(b) is the crc state after blocks 0 to b, one key bit at a time from bit 127
  function automatic logic [6:0][31:0] key_hashes(logic [127:0] key);
    logic [31:0] state;
    logic [6:0][31:0] hash;
    logic feedback;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 112; i++) begin
      feedback = state[31] ^ key[127 - i];
      state = (state << 1) ^ (feedback ? CRC_POLYNOMIAL : 32'h0);
      if (i % 16 == 15)
        hash[i / 16] = state;
    end
    return hash;
  endfunction

  function automatic logic [15:0] key_block(logic [127:0] key, int n);
    return key[127 - 16 * n -: 16];
  endfunction

  // the top `bits` bits of a 16-bit block
  function automatic logic [15:0] top_mask(int bits);
    if (bits >= 16)
      return 16'hFFFF;
    return ~(16'hFFFF >> bits);
  endfunction

  function automatic logic [127:0] prefix_mask(int length);
    if (length <= 0)
      return '0;
    return ~(128'h0) << (128 - length);
  endfunction

  function automatic logic [7:0] filter_row(logic [127:0] key);
    logic [15:0] first;
    first = key[127:112];
    return first[15:8] ^ first[7:0];
  endfunction

  function automatic logic [3:0] filter_bit(logic [127:0] key);
    logic [15:0] first;
    first = key[127:112];
    return first[15:12] ^ first[3:0];
  endfunction

  function automatic int length_bin(int length);
    return (length - 17) / 16;
  endfunction

  function automatic logic [63:0] make_entry(int bin, logic [21:0] fingerprint, logic [15:0] tail,
                                             int tail_length, logic [15:0] next_hop);
    logic [63:0] entry;
    entry = '0;
    entry[15:0] = next_hop;
    entry[31:16] = tail & top_mask(tail_length);
    entry[36:32] = 5'(tail_length);
    entry[39:37] = 3'(bin);
    entry[61:40] = fingerprint;
    return entry;
  endfunction

  function automatic logic [31:0] table_command(int table_id, bit write, int slice, int subbank,
                                                int row, int copy);
    logic [31:0] command;
    command = '0;
    command[7:0] = 8'(row);
    command[9:8] = 2'(subbank);
    command[11:10] = 2'(slice);
    command[13:12] = 2'(copy);
    command[17:16] = 2'(table_id);
    command[20] = write;
    return command;
  endfunction

  // ternary entry in its staging layout
  function automatic logic [127:0] ternary_staging(bit valid, logic [15:0] value, int length,
                                                   logic [15:0] next_hop);
    logic [127:0] word;
    word = '0;
    word[15:0] = next_hop;
    word[20:16] = 5'(length);
    word[24] = valid;
    word[47:32] = value;
    return word;
  endfunction

  class lpm_model;
    logic [127:0] bucket [4][4][256];
    logic [127:0] filter [256];
    bit ternary_valid [16];
    logic [15:0] ternary_value [16];
    logic [4:0] ternary_length [16];
    logic [15:0] ternary_next_hop [16];
    logic [13:0] owner_map;

    // words the loader changed since the last sync
    bit dirty_bucket [int];
    bit dirty_filter [int];
    bit dirty_ternary [int];

    function new();
      reset();
    endfunction

    function void clear();
      foreach (bucket[s, b, r])
        bucket[s][b][r] = '0;
      foreach (filter[r])
        filter[r] = '0;
      foreach (ternary_valid[i])
        ternary_valid[i] = 0;
      dirty_bucket.delete();
      dirty_filter.delete();
      dirty_ternary.delete();
    endfunction

    function void reset();
      clear();
      foreach (ternary_value[i]) begin
        ternary_value[i] = '0;
        ternary_length[i] = '0;
        ternary_next_hop[i] = '0;
      end
      owner_map = OWNER_MAP_RESET;
    endfunction

    function void copy_from(lpm_model other);
      foreach (bucket[s, b, r])
        bucket[s][b][r] = other.bucket[s][b][r];
      foreach (filter[r])
        filter[r] = other.filter[r];
      foreach (ternary_valid[i]) begin
        ternary_valid[i] = other.ternary_valid[i];
        ternary_value[i] = other.ternary_value[i];
        ternary_length[i] = other.ternary_length[i];
        ternary_next_hop[i] = other.ternary_next_hop[i];
      end
      owner_map = other.owner_map;
    endfunction

    function int owner(int bin);
      return int'(owner_map[2 * bin +: 2]);
    endfunction

    function logic [6:0] candidates(logic [127:0] key);
      logic [127:0] word;
      logic [3:0] position;
      logic [6:0] bin_set;
      word = filter[filter_row(key)];
      position = filter_bit(key);
      for (int b = 0; b < 7; b++)
        bin_set[b] = word[16 * b + int'(position)];
      return bin_set;
    endfunction

    function int candidate_count(logic [127:0] key);
      return $countones(candidates(key));
    endfunction

    // best entry of one bucket for the probe of bin b; tail length 0 is a miss
    function void probe(logic [127:0] key, logic [31:0] hash, int bin, output int tail_length,
                        output logic [15:0] next_hop);
      logic [127:0] word;
      logic [63:0] entry;
      int length;
      word = bucket[owner(bin)][hash[9:8]][hash[7:0]];
      tail_length = 0;
      next_hop = '0;
      for (int e = 0; e < 2; e++) begin
        entry = word[64 * e +: 64];
        length = int'(entry[36:32]);
        if (length != 0 && int'(entry[39:37]) == bin && entry[61:40] == hash[31:10]
            && ((entry[31:16] ^ key_block(key, bin + 1)) & top_mask(length)) == 16'h0
            && length > tail_length) begin
          tail_length = length;
          next_hop = entry[15:0];
        end
      end
    endfunction

    function answer_t ternary_lookup(logic [127:0] key);
      answer_t best;
      int best_length;
      best = MISS;
      best_length = -1;
      for (int i = 0; i < 16; i++) begin
        if (ternary_valid[i] && ((ternary_value[i] ^ key_block(key, 0)) & top_mask(int'(ternary_length[i]))) == 16'h0
            && int'(ternary_length[i]) > best_length) begin
          best_length = int'(ternary_length[i]);
          best.hit = 1;
          best.length = 8'(best_length);
          best.next_hop = ternary_next_hop[i];
        end
      end
      return best;
    endfunction

    function answer_t lookup(logic [127:0] key);
      answer_t result;
      logic [6:0] bin_set;
      logic [6:0][31:0] hash;
      int tail_length;
      logic [15:0] next_hop;
      result = ternary_lookup(key);
      bin_set = candidates(key);
      if (bin_set == '0)
        return result;
      hash = key_hashes(key);
      for (int b = 0; b < 7; b++) begin
        if (bin_set[b]) begin
          probe(key, hash[b], b, tail_length, next_hop);
          if (tail_length != 0) begin
            result.hit = 1;
            result.length = 8'(16 * (b + 1) + tail_length);
            result.next_hop = next_hop;
          end
        end
      end
      return result;
    endfunction

    function logic [127:0] ternary_word(int entry);
      return ternary_staging(ternary_valid[entry], ternary_value[entry], int'(ternary_length[entry]),
                             ternary_next_hop[entry]);
    endfunction

    function void apply(change_t change);
      int entry;
      case (change.kind)
        CHANGE_BUCKET:
          bucket[change.slice][change.subbank][change.row] = change.word;
        CHANGE_FILTER:
          filter[change.row] = change.word;
        CHANGE_TERNARY: begin
          entry = int'(change.row[3:0]);
          ternary_next_hop[entry] = change.word[15:0];
          ternary_length[entry] = change.word[20:16];
          ternary_valid[entry] = change.word[24];
          ternary_value[entry] = change.word[47:32];
        end
        CHANGE_OWNER_MAP:
          owner_map = change.word[13:0];
        default: ;
      endcase
    endfunction

    function void mark_bucket(int slice, int subbank, int row);
      dirty_bucket[slice * 1024 + subbank * 256 + row] = 1;
    endfunction

    function void set_filter_bit(logic [127:0] key, int bin);
      int row;
      row = int'(filter_row(key));
      if (!filter[row][16 * bin + int'(filter_bit(key))]) begin
        filter[row][16 * bin + int'(filter_bit(key))] = 1;
        dirty_filter[row] = 1;
      end
    endfunction

    function void put_entry(int slice, int subbank, int row, int index, logic [63:0] entry);
      bucket[slice][subbank][row][64 * index +: 64] = entry;
      mark_bucket(slice, subbank, row);
    endfunction

    function void put_ternary(int entry, bit valid, logic [15:0] value, int length, logic [15:0] next_hop);
      ternary_valid[entry] = valid;
      ternary_value[entry] = value;
      ternary_length[entry] = 5'(length);
      ternary_next_hop[entry] = next_hop;
      dirty_ternary[entry] = 1;
    endfunction

    // where a prefix of 17 bits or more lives
    function void place(logic [127:0] prefix, int length, output int slice, output int subbank,
                        output int row, output logic [63:0] entry, input logic [15:0] next_hop);
      int bin;
      int tail_length;
      logic [6:0][31:0] hashes;
      logic [31:0] hash;
      bin = length_bin(length);
      tail_length = length - 16 * (bin + 1);
      hashes = key_hashes(prefix);
      hash = hashes[bin];
      slice = owner(bin);
      subbank = int'(hash[9:8]);
      row = int'(hash[7:0]);
      entry = make_entry(bin, hash[31:10], key_block(prefix, bin + 1), tail_length, next_hop);
    endfunction

    // table loader: one bucket holds two entries, so a third prefix on one head is refused
    function insert_t insert(logic [127:0] prefix, int length, logic [15:0] next_hop);
      int slice;
      int subbank;
      int row;
      logic [63:0] entry;
      logic [63:0] stored;
      logic [15:0] value;
      int free;
      prefix = prefix & prefix_mask(length);
      if (length <= 16) begin
        value = key_block(prefix, 0);
        free = -1;
        for (int i = 15; i >= 0; i--) begin
          if (ternary_valid[i] && int'(ternary_length[i]) == length && ternary_value[i] == value) begin
            put_ternary(i, 1, value, length, next_hop);
            return INSERT_UPDATED;
          end
          if (!ternary_valid[i])
            free = i;
        end
        if (free < 0)
          return INSERT_REFUSED;
        put_ternary(free, 1, value, length, next_hop);
        return INSERT_STORED;
      end
      place(prefix, length, slice, subbank, row, entry, next_hop);
      for (int e = 0; e < 2; e++) begin
        stored = bucket[slice][subbank][row][64 * e +: 64];
        if (stored[36:32] != 0 && stored[61:16] == entry[61:16]) begin
          put_entry(slice, subbank, row, e, entry);
          return INSERT_UPDATED;
        end
      end
      for (int e = 0; e < 2; e++) begin
        stored = bucket[slice][subbank][row][64 * e +: 64];
        if (stored[36:32] == 0) begin
          put_entry(slice, subbank, row, e, entry);
          set_filter_bit(prefix, length_bin(length));
          return INSERT_STORED;
        end
      end
      return INSERT_REFUSED;
    endfunction

    function int free_entries(int slice, int subbank, int row);
      int count;
      count = 0;
      for (int e = 0; e < 2; e++)
        if (bucket[slice][subbank][row][64 * e + 32 +: 5] == 0)
          count++;
      return count;
    endfunction

  endclass

endpackage
