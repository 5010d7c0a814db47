`timescale 1ns/1ps

module lpm_xcheck_tb;

  reg clk;
  reg rst_n;
  reg ring_clk;
  reg ring_rst_n;
  reg [3:0] req_valid;
  reg [127:0] req_key [0:3];
  reg [7:0] req_tag [0:3];
  reg [3:0] rsp_ready;
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [7:0] rsp_tag [0:3];
  wire [3:0] rsp_hit;
  wire [7:0] rsp_length [0:3];
  wire [15:0] rsp_next_hop [0:3];
  reg ring_in_valid;
  reg [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire [15:0] scan_out;

  localparam [5:0] NODE = 6'd9;

  lpm dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .p0_req_valid(req_valid[0]),
    .p0_req_ready(req_ready[0]),
    .p0_req_key(req_key[0]),
    .p0_req_tag(req_tag[0]),
    .p0_rsp_valid(rsp_valid[0]),
    .p0_rsp_ready(rsp_ready[0]),
    .p0_rsp_tag(rsp_tag[0]),
    .p0_rsp_hit(rsp_hit[0]),
    .p0_rsp_length(rsp_length[0]),
    .p0_rsp_next_hop(rsp_next_hop[0]),
    .p1_req_valid(req_valid[1]),
    .p1_req_ready(req_ready[1]),
    .p1_req_key(req_key[1]),
    .p1_req_tag(req_tag[1]),
    .p1_rsp_valid(rsp_valid[1]),
    .p1_rsp_ready(rsp_ready[1]),
    .p1_rsp_tag(rsp_tag[1]),
    .p1_rsp_hit(rsp_hit[1]),
    .p1_rsp_length(rsp_length[1]),
    .p1_rsp_next_hop(rsp_next_hop[1]),
    .p2_req_valid(req_valid[2]),
    .p2_req_ready(req_ready[2]),
    .p2_req_key(req_key[2]),
    .p2_req_tag(req_tag[2]),
    .p2_rsp_valid(rsp_valid[2]),
    .p2_rsp_ready(rsp_ready[2]),
    .p2_rsp_tag(rsp_tag[2]),
    .p2_rsp_hit(rsp_hit[2]),
    .p2_rsp_length(rsp_length[2]),
    .p2_rsp_next_hop(rsp_next_hop[2]),
    .p3_req_valid(req_valid[3]),
    .p3_req_ready(req_ready[3]),
    .p3_req_key(req_key[3]),
    .p3_req_tag(req_tag[3]),
    .p3_rsp_valid(rsp_valid[3]),
    .p3_rsp_ready(rsp_ready[3]),
    .p3_rsp_tag(rsp_tag[3]),
    .p3_rsp_hit(rsp_hit[3]),
    .p3_rsp_length(rsp_length[3]),
    .p3_rsp_next_hop(rsp_next_hop[3]),
    .ring_node_id(NODE),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  integer unknowns;
  integer core_checks;
  integer ring_checks;
  integer answered;
  reg core_checking;
  reg ring_checking;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // outputs are judged mid-cycle, once each reset has acted
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      if ((^req_ready) === 1'bx || (^rsp_valid) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns < 10)
          $display("unknown at %0.1f ns: req_ready %b rsp_valid %b", $realtime, req_ready, rsp_valid);
      end
      for (integer p = 0; p < 4; p = p + 1)
        if ((^{rsp_tag[p], rsp_hit[p], rsp_length[p], rsp_next_hop[p]}) === 1'bx) begin
          unknowns = unknowns + 1;
          if (unknowns < 10)
            $display("unknown at %0.1f ns: port %0d response %h %b %h %h, rsp_valid %b", $realtime, p, rsp_tag[p],
                     rsp_hit[p], rsp_length[p], rsp_next_hop[p], rsp_valid[p]);
        end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks = ring_checks + 1;
      if (ring_out_valid === 1'bx || (^ring_out_data) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns < 10)
          $display("unknown at %0.1f ns: ring_out_valid %b ring_out_data %h", $realtime, ring_out_valid,
                   ring_out_data);
      end
    end
  end

  always @(posedge clk)
    for (integer p = 0; p < 4; p = p + 1)
      if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1)
        answered = answered + 1;

  // one ring access: the frame for one cycle, then wait for this node's response
  task ring_access(input [1:0] kind, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {kind, NODE, 2'b00, 6'b0, address, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 64'h0;
      waited = 0;
      while (!(ring_out_valid === 1'b1 && ring_out_data[61:56] == NODE) && waited < 40) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      if (waited == 40)
        $display("no ring response to address %h", address);
      repeat (4) @(negedge ring_clk);
    end
  endtask

  task lookups(input [127:0] key, input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(negedge clk);
        req_valid = 4'hF;
        req_key[0] = key;
        req_key[1] = key ^ {i[15:0], 112'h0};
        req_key[2] = {i[7:0], key[119:0]};
        req_key[3] = ~key;
        req_tag[0] = i[7:0];
        req_tag[1] = i[7:0] + 8'd1;
        req_tag[2] = i[7:0] + 8'd2;
        req_tag[3] = i[7:0] + 8'd3;
        rsp_ready = i[3:0] | 4'h5;
      end
      @(negedge clk);
      req_valid = 4'h0;
      rsp_ready = 4'hF;
    end
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    req_valid = 4'h0;
    rsp_ready = 4'hF;
    ring_in_valid = 1'b0;
    ring_in_data = 64'h0;
    for (integer p = 0; p < 4; p = p + 1) begin
      req_key[p] = 128'h0;
      req_tag[p] = 8'h0;
    end
    unknowns = 0;
    core_checks = 0;
    ring_checks = 0;
    answered = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;

    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1 core_checking = 1'b1;
    @(posedge ring_clk);
    #0.1 ring_checking = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // a /17 route on the zero key: bin 0, slice 0, sub-bank 1, row 0x70, fingerprint 0x2d045e
    ring_access(2'd1, 16'h0004, 32'h0000_1234);
    ring_access(2'd1, 16'h0005, 32'h2D04_5E01);
    ring_access(2'd1, 16'h0006, 32'h0);
    ring_access(2'd1, 16'h0007, 32'h0);
    ring_access(2'd1, 16'h0002, 32'h0010_0170);
    ring_access(2'd1, 16'h0004, 32'h0000_0001);
    ring_access(2'd1, 16'h0005, 32'h0);
    ring_access(2'd1, 16'h0002, 32'h0011_0000);
    ring_access(2'd1, 16'h0004, 32'h0101_0042);
    ring_access(2'd1, 16'h0005, 32'h0000_0000);
    ring_access(2'd1, 16'h0002, 32'h0012_0003);
    lookups(128'h0, 40);
    lookups(128'h0123_4567_89AB_CDEF_0011_2233_4455_6677, 40);
    ring_access(2'd0, 16'h0000, 32'h0);
    ring_access(2'd1, 16'h0002, 32'h0000_0170);
    ring_access(2'd0, 16'h0005, 32'h0);
    ring_access(2'd0, 16'h0009, 32'h0);
    repeat (100) @(posedge clk);

    // a core reset in traffic, then a ring reset
    fork
      lookups(128'h0, 30);
      begin
        repeat (17) @(posedge clk);
        #0.3 rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk);
    lookups(128'h0, 20);
    #3 ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_access(2'd0, 16'h0001, 32'h0);
    repeat (100) @(posedge clk);

    $display("%0d core checks, %0d ring checks, %0d responses, %0d unknown outputs", core_checks, ring_checks,
             answered, unknowns);
    if (unknowns == 0 && answered > 100)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
