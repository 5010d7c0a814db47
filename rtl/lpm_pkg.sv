package lpm_pkg;

  // geometry
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SUBBANKS = 4;
  localparam int BINS = 7;
  localparam int ROWS = 256;
  localparam int WORD_BITS = 128;

  // probe queue depth for each port in each slice
  localparam int QUEUE_DEPTH = 8;

  // lookup numbers are reorder buffer indices, wide enough for 24 lookups in flight
  localparam int LOOKUP_BITS = 5;

  // bucket entry fields, entry 0 in bits 63:0 and entry 1 in bits 127:64
  localparam int ENTRY_NEXT_HOP_LSB = 0;
  localparam int ENTRY_TAIL_LSB = 16;
  localparam int ENTRY_TAIL_LENGTH_LSB = 32;
  localparam int ENTRY_BIN_LSB = 37;
  localparam int ENTRY_FINGERPRINT_LSB = 40;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h1EDC6F41;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  // owner map after reset: bins 0, 1, 2 on slices 0, 1, 2, bins 3 to 6 on slice 3
  localparam logic [13:0] OWNER_MAP_RESET = 14'b11_11_11_11_10_01_00;

  // probe from a port lane to a slice
  typedef struct packed {
    logic [LOOKUP_BITS-1:0] lookup;
    logic [2:0] bin;
    logic [1:0] subbank;
    logic [7:0] row;
    logic [21:0] fingerprint;
    logic [15:0] next_block;
  } probe_t;

  // result from a slice to a port merge unit; tail_length 0 is a miss
  typedef struct packed {
    logic [LOOKUP_BITS-1:0] lookup;
    logic [2:0] bin;
    logic [4:0] tail_length;
    logic [15:0] next_hop;
  } result_t;

  // table access from the register block
  typedef enum logic [1:0] {
    TABLE_BUCKET = 2'd0,
    TABLE_FILTER = 2'd1,
    TABLE_TERNARY = 2'd2
  } table_t;

  typedef struct packed {
    logic write;
    table_t table_id;
    logic [1:0] slice;
    logic [1:0] subbank;
    logic [1:0] copy;
    logic [7:0] row;
    logic [WORD_BITS-1:0] data;
  } table_request_t;

endpackage
