module lpm_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;

  // shifts beyond the longest chain, each one compared on every chain
  localparam int EXTRA_SHIFTS = 128;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lpm dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .p0_req_valid(1'b0),
    .p0_req_key(128'b0),
    .p0_req_tag(8'b0),
    .p0_rsp_ready(1'b0),
    .p1_req_valid(1'b0),
    .p1_req_key(128'b0),
    .p1_req_tag(8'b0),
    .p1_rsp_ready(1'b0),
    .p2_req_valid(1'b0),
    .p2_req_key(128'b0),
    .p2_req_tag(8'b0),
    .p2_rsp_ready(1'b0),
    .p3_req_valid(1'b0),
    .p3_req_key(128'b0),
    .p3_req_tag(8'b0),
    .p3_rsp_ready(1'b0),
    .ring_node_id(6'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(64'b0)
  );

  // both clocks at 100 MHz, ring_clk 3 ns behind clk
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  // chain table
  int length [CHAINS];
  bit inverted [CHAINS];
  int domain [CHAINS];
  bit listed [CHAINS];
  string problem = "";
  int shifts = 0;

  initial begin
    string file_name;
    string clock_name;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int fields;

    if (!$value$plusargs("chains=%s", file_name))
      problem = "no +chains=FILE";
    else begin
      file = $fopen(file_name, "r");
      if (file == 0)
        problem = {"cannot open ", file_name};
      while (file != 0 && problem == "" && !$feof(file)) begin
        fields = $fscanf(file, "%d %d %d %s\n", chain, chain_length, chain_inverted, clock_name);
        if (fields != 4 || chain < 0 || chain >= CHAINS || listed[chain] || chain_length < 1)
          problem = {"unreadable line in ", file_name};
        else begin
          listed[chain] = 1'b1;
          length[chain] = chain_length;
          inverted[chain] = chain_inverted[0];
          if (clock_name == "clk")
            domain[chain] = 0;
          else if (clock_name == "ring_clk")
            domain[chain] = 1;
          else
            problem = {"unknown clock ", clock_name};
          if (chain_length > shifts)
            shifts = chain_length;
        end
      end
      if (file != 0)
        $fclose(file);
    end
    for (int c = 0; c < CHAINS; c++)
      if (problem == "" && !listed[c])
        problem = $sformatf("chain %0d missing from the chain table", c);
    shifts += EXTRA_SHIFTS;
    if (shifts > MAX_SHIFTS)
      problem = "chains too long for the bench";
  end

  // stimulus
  // Each chain gets its own pseudo-random sequence, so a swap between chains shows as well as a
  // wrong length.
  bit stimulus [CHAINS][MAX_SHIFTS];

  initial begin
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E3779B9 ^ (c * 32'h01000193);
      for (int t = 0; t < MAX_SHIFTS; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[c][t] = state[0];
      end
    end
  end

  int errors [CHAINS];
  int first_error [CHAINS];

  // shift and compare, one process for each clock
  // After t rising edges the output of a chain of length L carries the bit that entered before edge
  // t - L + 1, inverted when the chain inverts. Bits are driven and compared at the falling edge.
  task automatic shift_domain(input int clock_index);
    for (int t = 0; t < shifts; t++) begin
      if (clock_index == 0)
        @(negedge clk);
      else
        @(negedge ring_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (domain[c] != clock_index)
          continue;
        if (t >= length[c] && scan_out[c] !== (stimulus[c][t - length[c]] ^ inverted[c])) begin
          if (errors[c] == 0)
            first_error[c] = t;
          errors[c]++;
        end
        scan_in[c] = stimulus[c][t];
      end
    end
  endtask

  initial begin
    int failed;
    int compared;
    string clock_name;
    string polarity;
    string verdict;

    // two edges of each clock before the first bit, so that every clock gate latch holds scan_en
    repeat (2) @(negedge clk);
    repeat (2) @(negedge ring_clk);
    if (problem == "") begin
      fork
        shift_domain(0);
        shift_domain(1);
      join
    end

    failed = 0;
    if (problem != "") begin
      $display("scan bench: %s", problem);
      failed = 1;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        clock_name = domain[c] ? "ring_clk" : "clk";
        polarity = inverted[c] ? "inverted" : "true";
        compared = shifts - length[c];
        if (errors[c] == 0)
          verdict = $sformatf("pass  %0d bits compared", compared);
        else begin
          verdict = $sformatf("FAIL  %0d of %0d bits wrong, first at shift %0d", errors[c], compared, first_error[c]);
          failed++;
        end
        $display("chain %2d  %4d flops  %s  output %s  %s", c, length[c], clock_name, polarity, verdict);
      end
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("scan bench: watchdog at %0t", $time);
    $display("SCAN FAIL");
    $finish;
  end

endmodule
