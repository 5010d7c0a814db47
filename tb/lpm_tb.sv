`timescale 1ns/1ps

module lpm_tb;
  import lpm_model_pkg::*;
  import lpm_tb_pkg::*;

  localparam int PORTS = 4;
  localparam int READY_EDGE = 261;
  localparam int MAX_ERRORS = 40;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real drive_ns;
  real ring_sample_ns;
  real ring_drive_ns;
  real watchdog_us;

  // dut connections
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0][127:0] req_key;
  logic [PORTS-1:0][7:0] req_tag;
  logic [PORTS-1:0] rsp_ready;
  wire [PORTS-1:0] req_ready;
  wire [PORTS-1:0] rsp_valid;
  wire [PORTS-1:0][7:0] rsp_tag;
  wire [PORTS-1:0] rsp_hit;
  wire [PORTS-1:0][7:0] rsp_length;
  wire [PORTS-1:0][15:0] rsp_next_hop;
  logic [5:0] ring_node_id;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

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
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // models: current holds what every lookup sees, future adds the table write in progress
  lpm_model current;
  lpm_model future;
  lpm_model shadow;
  bit pending;
  int reset_epoch;

  // core side state
  longint cycle;
  int rst_high_edges;
  int rst_low_edges;
  bit core_release_request;
  realtime reset_fall_time;
  realtime ready_rise_time;
  int lookups_in_flight;
  bit idle_ready_check;
  bit outputs_defined;
  bit enable_pending;
  bit port_disabled [PORTS];
  bit strict_ready [PORTS];
  int ready_low_run [PORTS];
  int response_credit [PORTS];

  request_t source [PORTS][$];
  logic [127:0] key_pool [PORTS][$];
  int generate_left [PORTS];
  int valid_percent [PORTS];
  int rsp_ready_percent [PORTS];
  lookup_record expected [PORTS][$];
  longint accepted_count [PORTS];
  longint answered_count [PORTS];
  longint last_accept_cycle [PORTS];
  int first_accept_edge [PORTS];
  int last_latency [PORTS];

  logic [PORTS-1:0] drove_valid;
  logic [PORTS-1:0] drove_rsp_ready;
  logic [PORTS-1:0] saw_ready;
  logic [PORTS-1:0] saw_rsp_valid;
  logic [PORTS-1:0][7:0] saw_rsp_tag;
  logic [PORTS-1:0] saw_rsp_hit;
  logic [PORTS-1:0][7:0] saw_rsp_length;
  logic [PORTS-1:0][15:0] saw_rsp_next_hop;

  // ring side state
  longint ring_cycle;
  int ring_high_edges;
  int ring_low_edges;
  bit ring_release_request;
  slot_t ring_tx [$];
  slot_t ring_slot;
  int ring_background_percent;
  int ring_next_id;
  ring_result ring_done [int];
  bit node_busy;
  int node_id;
  logic [63:0] node_request;
  longint node_edge;
  realtime node_time;
  bit node_late_reported;
  longint last_response_edge;
  bit ring_outputs_defined;
  int ring_deadline;
  int ring_slow_accesses;
  event ring_event;

  // software view of the staging registers and the table command register
  logic [127:0] staged;
  logic [3:0] staged_known;
  logic [31:0] command_register;
  bit random_command_fields;

  table_loader loader;

  // core cycle: decide transfers at the edge just passed, check, then drive the next cycle
  always @(posedge clk) begin
    #(drive_ns);
    core_step();
  end

  // ring cycle: check the frame loaded at this edge, then drive the next slot
  always @(posedge ring_clk) begin
    #(ring_sample_ns);
    ring_sample();
    ->ring_event;
    #(ring_drive_ns);
    ring_drive();
  end

  // lookups

  function automatic lookup_record make_record(logic [127:0] key, logic [7:0] tag);
    lookup_record record;
    record = new(key, tag, cycle);
    record.allow(current.lookup(key));
    if (pending)
      record.allow(future.lookup(key));
    return record;
  endfunction

  function automatic void begin_change(change_t change);
    pending = 1;
    future.apply(change);
    for (int p = 0; p < PORTS; p++)
      foreach (expected[p][i])
        expected[p][i].allow(future.lookup(expected[p][i].key));
  endfunction

  function automatic void end_change(change_t change, bit done, int epoch);
    if (done && epoch == reset_epoch)
      current.apply(change);
    future.copy_from(current);
    pending = 0;
  endfunction

  function automatic void drop_lookups();
    for (int p = 0; p < PORTS; p++)
      expected[p].delete();
    current.reset();
    future.reset();
    shadow.reset();
    loader.reset();
    pending = 0;
    reset_epoch++;
    staged_known = '0;
    command_register = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_disabled[p] = 0;
      first_accept_edge[p] = -1;
    end
  endfunction

  function automatic bit next_request(int p, output request_t request);
    if (source[p].size() > 0) begin
      request = source[p].pop_front();
      return 1;
    end
    if (generate_left[p] > 0 && key_pool[p].size() > 0) begin
      generate_left[p]--;
      request.key = key_pool[p][$urandom_range(key_pool[p].size() - 1)];
      request.tag = 8'($urandom);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit has_request(int p);
    return source[p].size() > 0 || (generate_left[p] > 0 && key_pool[p].size() > 0);
  endfunction

  function automatic void check_response(int p);
    lookup_record record;
    answer_t seen;
    if (expected[p].size() == 0) begin
      fail($sformatf("port %0d: response tag %h with no lookup outstanding", p, saw_rsp_tag[p]));
      return;
    end
    record = expected[p].pop_front();
    answered_count[p]++;
    seen.hit = saw_rsp_hit[p];
    seen.length = saw_rsp_length[p];
    seen.next_hop = saw_rsp_next_hop[p];
    if (saw_rsp_tag[p] != record.tag)
      fail($sformatf("port %0d: response tag %h, expected %h (key %h accepted at edge %0d)", p, saw_rsp_tag[p],
                     record.tag, record.key, record.accept_cycle));
    else if (!record.allows(seen))
      fail($sformatf("port %0d tag %h key %h accepted at edge %0d: seen hit %0d length %0d next hop %h, expected%s",
                     p, record.tag, record.key, record.accept_cycle, seen.hit, seen.length, seen.next_hop,
                     record.text()));
    last_latency[p] = int'(record.first_valid_cycle - record.accept_cycle);
  endfunction

  function automatic void port_step(int p, int next_high_edges, int next_low_edges);
    bit accepted;
    bit answered;
    bit now_ready;
    bit now_rsp_valid;
    request_t request;
    lookup_record record;

    accepted = drove_valid[p] && saw_ready[p];
    answered = saw_rsp_valid[p] && drove_rsp_ready[p];
    now_ready = req_ready[p];
    now_rsp_valid = rsp_valid[p];

    // response at this edge
    if (saw_rsp_valid[p] && expected[p].size() > 0) begin
      record = expected[p][0];
      if (record.first_valid_cycle < 0)
        record.first_valid_cycle = cycle;
    end
    if (answered)
      check_response(p);
    else if (saw_rsp_valid[p] && rst_n && rst_low_edges == 0 && next_low_edges == 0) begin
      if (!now_rsp_valid || rsp_tag[p] != saw_rsp_tag[p] || rsp_hit[p] != saw_rsp_hit[p]
          || rsp_length[p] != saw_rsp_length[p] || rsp_next_hop[p] != saw_rsp_next_hop[p])
        fail($sformatf("port %0d: response changed while valid and not ready", p));
    end

    // request at this edge
    if (accepted) begin
      record = make_record(req_key[p], req_tag[p]);
      expected[p].push_back(record);
      accepted_count[p]++;
      last_accept_cycle[p] = cycle;
      if (first_accept_edge[p] < 0)
        first_accept_edge[p] = rst_high_edges;
      if (now_ready)
        fail($sformatf("port %0d: req_ready high at the edge after an accept", p));
    end

    // outputs at the next edge
    if (outputs_defined && !now_rsp_valid
        && (rsp_tag[p] != 0 || rsp_hit[p] != 0 || rsp_length[p] != 0 || rsp_next_hop[p] != 0))
      fail($sformatf("port %0d: response fields %h %h %h %h while rsp_valid is low", p, rsp_tag[p], rsp_hit[p],
                     rsp_length[p], rsp_next_hop[p]));
    if (next_low_edges >= 2) begin
      if (now_ready)
        fail($sformatf("port %0d: req_ready high in reset", p));
      if (now_rsp_valid)
        fail($sformatf("port %0d: rsp_valid high in reset", p));
    end
    if (next_high_edges > 0 && next_high_edges < READY_EDGE && now_ready)
      fail($sformatf("port %0d: req_ready high at edge %0d after reset, expected low through edge %0d", p,
                     next_high_edges, READY_EDGE - 1));
    if (next_high_edges == READY_EDGE)
      ready_rise_time = $realtime - drive_ns;
    if (next_high_edges == READY_EDGE && !now_ready)
      fail($sformatf("port %0d: req_ready low at edge %0d after reset", p, READY_EDGE));
    if (next_high_edges > 0 && expected[p].size() == 0 && now_rsp_valid)
      fail($sformatf("port %0d: rsp_valid high with no lookup outstanding", p));
    if (lookups_in_flight > 0 && expected[p].size() > lookups_in_flight)
      fail($sformatf("port %0d: %0d lookups accepted and not answered, above %0d", p, expected[p].size(),
                     lookups_in_flight));
    if (lookups_in_flight > 0 && expected[p].size() >= lookups_in_flight && now_ready)
      fail($sformatf("port %0d: req_ready high with %0d lookups outstanding", p, expected[p].size()));
    if (port_disabled[p] && now_ready)
      fail($sformatf("port %0d: req_ready high while its enable bit is 0", p));
    if (next_high_edges > READY_EDGE && !accepted && !now_ready && !enable_pending && !port_disabled[p]) begin
      if (idle_ready_check && expected[p].size() == 0)
        fail($sformatf("port %0d: req_ready low with no lookup outstanding", p));
      if (strict_ready[p] && lookups_in_flight > 0 && expected[p].size() < lookups_in_flight) begin
        ready_low_run[p]++;
        if (ready_low_run[p] == 2)
          fail($sformatf("port %0d: req_ready low for two edges with %0d of %0d lookups outstanding", p,
                         expected[p].size(), lookups_in_flight));
      end
    end else
      ready_low_run[p] = 0;

    // drive the next cycle
    if (!(drove_valid[p] && !accepted)) begin
      if (has_request(p) && $urandom_range(99) < valid_percent[p]) begin
        void'(next_request(p, request));
        req_valid[p] = 1;
        req_key[p] = request.key;
        req_tag[p] = request.tag;
      end else begin
        req_valid[p] = 0;
        if (valid_percent[p] < 100) begin
          req_key[p] = {$urandom, $urandom, $urandom, $urandom};
          req_tag[p] = 8'($urandom);
        end
      end
    end
    if (answered && response_credit[p] > 0)
      response_credit[p]--;
    if (response_credit[p] >= 0)
      rsp_ready[p] = response_credit[p] > 0;
    else
      rsp_ready[p] = $urandom_range(99) < rsp_ready_percent[p];

    drove_valid[p] = req_valid[p];
    drove_rsp_ready[p] = rsp_ready[p];
    saw_ready[p] = now_ready;
    saw_rsp_valid[p] = now_rsp_valid;
    saw_rsp_tag[p] = rsp_tag[p];
    saw_rsp_hit[p] = rsp_hit[p];
    saw_rsp_length[p] = rsp_length[p];
    saw_rsp_next_hop[p] = rsp_next_hop[p];
  endfunction

  function automatic void core_step();
    int next_high_edges;
    int next_low_edges;
    cycle++;
    if (rst_n) begin
      rst_high_edges++;
      rst_low_edges = 0;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end
    if (rst_low_edges >= 2)
      outputs_defined = 1;
    if (core_release_request && !rst_n) begin
      rst_n = 1;
      core_release_request = 0;
    end
    next_high_edges = rst_n ? rst_high_edges + 1 : 0;
    next_low_edges = rst_n ? 0 : rst_low_edges + 1;
    for (int p = 0; p < PORTS; p++)
      port_step(p, next_high_edges, next_low_edges);

    // a request accepted at the first edge after the fall is dropped, and a response taken there was delivered
    if (rst_low_edges == 1)
      drop_lookups();
  endfunction

  // ring

  function automatic slot_t other_frame();
    slot_t slot;
    logic [1:0] kind;
    logic [5:0] node;
    kind = 2'($urandom);
    node = 6'($urandom);
    if (kind < 2 && node == ring_node_id)
      node = node + 6'd1 + 6'($urandom_range(61));
    if (kind >= 2 && $urandom_range(3) == 0)
      node = ring_node_id;
    slot.valid = 1;
    slot.data = {kind, node, 56'({$urandom, $urandom})};
    slot.id = -1;
    return slot;
  endfunction

  function automatic void ring_finish(int id, int status, logic [63:0] request, logic [63:0] response);
    ring_result result;
    if (id < 0)
      return;
    result = new();
    result.status = status;
    result.request = request;
    result.response = response;
    result.data = response[31:0];
    result.request_edge = status == STATUS_BUSY ? ring_cycle : node_edge;
    result.request_time = status == STATUS_BUSY ? $realtime : node_time;
    result.response_edge = ring_cycle;
    ring_done[id] = result;
  endfunction

  function automatic void ring_drop(slot_t slot);
    ring_result result;
    if (slot.valid && slot.id >= 0) begin
      result = new();
      result.status = STATUS_DROPPED;
      result.request = slot.data;
      result.request_edge = ring_cycle;
      result.request_time = $realtime;
      ring_done[slot.id] = result;
    end
  endfunction

  function automatic void ring_response(logic [63:0] response);
    logic [63:0] expected_frame;
    int status;
    status = int'(response[55:54]);
    expected_frame = ring_frame(node_request[63:62] + 2'd2, ring_node_id, response[55:54], node_request[47:32],
                                32'h0);
    if (status == STATUS_OK && node_request[63:62] == KIND_READ)
      expected_frame[31:0] = response[31:0];
    if (response != expected_frame || status == STATUS_BUSY || status == 3)
      fail($sformatf("ring response %h to request %h, expected %h with status ok or error", response,
                     node_request, expected_frame));
    ring_finish(node_id, status, node_request, response);
    if (ring_cycle - node_edge > 8)
      ring_slow_accesses++;
    node_busy = 0;
    last_response_edge = ring_cycle;
  endfunction

  function automatic void ring_sample();
    slot_t slot;
    logic out_valid;
    logic [63:0] out_data;
    logic [63:0] busy_frame;
    bit for_node;

    ring_cycle++;
    if (ring_rst_n) begin
      ring_high_edges++;
      ring_low_edges = 0;
    end else begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
    slot = ring_slot;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    for_node = slot.valid && slot.data[63:62] < 2 && slot.data[61:56] == ring_node_id;
    if (ring_low_edges > 0)
      ring_outputs_defined = 1;
    if (ring_outputs_defined && !out_valid && out_data != 0)
      fail($sformatf("ring_out_data %h while ring_out_valid is low", out_data));

    if (ring_low_edges > 0) begin
      if (node_busy) begin
        ring_finish(node_id, STATUS_DROPPED, node_request, '0);
        node_busy = 0;
      end
      ring_drop(slot);
      if (out_valid)
        fail("ring_out_valid high in ring reset");
    end else if (ring_high_edges <= 2) begin
      ring_drop(slot);
      if (out_valid)
        fail($sformatf("ring frame at edge %0d after ring reset not dropped (out %h)", ring_high_edges, out_data));
    end else if (for_node) begin
      if (node_busy) begin
        busy_frame = ring_frame(slot.data[63:62] + 2'd2, ring_node_id, 2'd1, slot.data[47:32], 32'h0);
        if (!out_valid || out_data != busy_frame)
          fail($sformatf("request %h while busy: out valid %0d data %h, expected busy %h", slot.data, out_valid,
                         out_data, busy_frame));
        ring_finish(slot.id, STATUS_BUSY, slot.data, out_data);
      end else begin
        if (out_valid)
          fail($sformatf("request %h for this node not removed (out %h)", slot.data, out_data));
        node_busy = 1;
        node_id = slot.id;
        node_request = slot.data;
        node_edge = ring_cycle;
        node_time = $realtime;
        node_late_reported = 0;
      end
    end else if (slot.valid) begin
      if (!out_valid || out_data != slot.data)
        fail($sformatf("frame %h not forwarded unchanged (out valid %0d data %h)", slot.data, out_valid, out_data));
    end else if (out_valid) begin
      if (!node_busy)
        fail($sformatf("ring frame %h in an empty slot with no access outstanding", out_data));
      else
        ring_response(out_data);
    end else if (node_busy && ring_cycle - node_edge >= response_deadline() && !node_late_reported) begin
      fail($sformatf("no response to %h in an empty slot %0d ring cycles after its removal", node_request,
                     ring_cycle - node_edge));
      node_late_reported = 1;
    end
  endfunction

  // eight ring cycles with the core idle, two more while lookups run, three more after a response just left
  function automatic int response_deadline();
    int deadline;
    deadline = ring_deadline;
    if (!ports_idle())
      deadline += 2;
    if (node_edge <= last_response_edge + 3)
      deadline += 3;
    return deadline;
  endfunction

  function automatic void ring_drive();
    slot_t slot;
    if (ring_release_request && !ring_rst_n) begin
      ring_rst_n = 1;
      ring_release_request = 0;
    end
    if (ring_tx.size() > 0)
      slot = ring_tx.pop_front();
    else if (ring_background_percent > 0 && $urandom_range(99) < ring_background_percent)
      slot = other_frame();
    else begin
      slot.valid = 0;
      slot.data = {$urandom, $urandom};
      slot.id = -1;
    end
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
    ring_slot = slot;
  endfunction

  function automatic string status_text(int status);
    case (status)
      STATUS_OK: return "ok";
      STATUS_BUSY: return "busy";
      STATUS_ERROR: return "error";
      STATUS_DROPPED: return "dropped";
      default: return "timeout";
    endcase
  endfunction

  // ring operations run one at a time in the ring agent, so that their code is generated once and not at every
  // call site, because the simulator inlines every task
  ring_operation operations [$];
  event operation_event;

  task automatic agent_request(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output ring_result result);
    slot_t slot;
    int id;
    longint deadline;
    id = ring_next_id++;
    slot.valid = 1;
    slot.data = ring_frame(kind, ring_node_id, 2'd0, address, data);
    slot.id = id;
    ring_tx.push_back(slot);
    deadline = ring_cycle + 600;
    while (!ring_done.exists(id) && ring_cycle < deadline)
      @(ring_event);
    if (!ring_done.exists(id)) begin
      fail($sformatf("ring request %h never answered", slot.data));
      result = new();
      result.status = STATUS_TIMEOUT;
      result.request = slot.data;
      return;
    end
    result = ring_done[id];
    ring_done.delete(id);
  endtask

  task automatic agent_stage(logic [127:0] word);
    ring_result result;
    for (int i = 0; i < 4; i++) begin
      if (!staged_known[i] || staged[32 * i +: 32] != word[32 * i +: 32]) begin
        agent_request(KIND_WRITE, ADDRESS_STAGE0 + 16'(i), word[32 * i +: 32], result);
        if (result.status == STATUS_OK) begin
          staged[32 * i +: 32] = word[32 * i +: 32];
          staged_known[i] = 1;
        end else begin
          fail($sformatf("staging write %0d: status %s", i, status_text(result.status)));
          staged_known[i] = 0;
        end
      end
    end
  endtask

  function automatic logic [31:0] write_command(change_t change);
    int entry;
    case (change.kind)
      CHANGE_BUCKET:
        return table_command(0, 1, change.slice, change.subbank, change.row,
                             random_command_fields ? $urandom_range(3) : 0);
      CHANGE_FILTER:
        if (random_command_fields)
          return table_command(1, 1, $urandom_range(3), $urandom_range(3), change.row, $urandom_range(3));
        else
          return table_command(1, 1, 0, 0, change.row, 0);
      default: begin
        entry = int'(change.row[3:0]);
        if (random_command_fields)
          return table_command(2, 1, $urandom_range(3), $urandom_range(3), entry + 16 * $urandom_range(15),
                               $urandom_range(3));
        else
          return table_command(2, 1, 0, 0, entry, 0);
      end
    endcase
  endfunction

  task automatic agent_table_write(change_t change, logic [127:0] staging_word, int expect_status);
    ring_result result;
    logic [31:0] command;
    int epoch;
    agent_stage(staging_word);
    command = write_command(change);
    epoch = reset_epoch;
    begin_change(change);
    agent_request(KIND_WRITE, ADDRESS_TABLE_COMMAND, command, result);
    end_change(change, result.status == STATUS_OK, epoch);
    if (result.status == STATUS_OK)
      command_register = command;
    if (result.status != expect_status)
      fail($sformatf("table command %h: status %s, expected %s", command, status_text(result.status),
                     status_text(expect_status)));
  endtask

  function automatic change_t make_change(change_kind_t kind, int slice, int subbank, int row, logic [127:0] word);
    change_t change;
    change.kind = kind;
    change.slice = 2'(slice);
    change.subbank = 2'(subbank);
    change.row = 8'(row);
    change.word = word;
    return change;
  endfunction

  // write what the loader changed, filter words first so that a lookup never misses a stored entry
  task automatic agent_sync();
    int keys [$];
    int index;
    change_t change;
    foreach (shadow.dirty_filter[row])
      keys.push_back(row);
    foreach (shadow.dirty_bucket[index])
      keys.push_back(1000000 + index);
    foreach (shadow.dirty_ternary[entry])
      keys.push_back(2000000 + entry);
    shadow.dirty_filter.delete();
    shadow.dirty_bucket.delete();
    shadow.dirty_ternary.delete();
    foreach (keys[i]) begin
      if (keys[i] < 1000000)
        change = make_change(CHANGE_FILTER, 0, 0, keys[i], shadow.filter[keys[i]]);
      else if (keys[i] < 2000000) begin
        index = keys[i] - 1000000;
        change = make_change(CHANGE_BUCKET, index / 1024, (index / 256) % 4, index % 256,
                             shadow.bucket[index / 1024][(index / 256) % 4][index % 256]);
      end else
        change = make_change(CHANGE_TERNARY, 0, 0, keys[i] - 2000000, shadow.ternary_word(keys[i] - 2000000));
      agent_table_write(change, change.word, STATUS_OK);
    end
  endtask

  task automatic agent_execute(ring_operation operation);
    ring_result result;
    logic [31:0] command;
    int epoch;
    case (operation.kind)
      OPERATION_RAW:
        agent_request(operation.frame_kind, operation.address, operation.data, operation.result);
      OPERATION_ACCESS: begin
        agent_request(operation.frame_kind, operation.address, operation.data, result);
        operation.result = result;
        if (result.status != operation.expect_status && operation.frame_kind == KIND_READ)
          fail($sformatf("read of %h: status %s, expected %s", operation.address, status_text(result.status),
                         status_text(operation.expect_status)));
        if (result.status != operation.expect_status && operation.frame_kind == KIND_WRITE)
          fail($sformatf("write of %h to %h: status %s, expected %s", operation.data, operation.address,
                         status_text(result.status), status_text(operation.expect_status)));
      end
      OPERATION_STAGE:
        agent_stage(operation.word);
      OPERATION_TABLE_WRITE:
        agent_table_write(operation.change, operation.word, operation.expect_status);
      OPERATION_TABLE_READ: begin
        command = operation.data;
        agent_request(KIND_WRITE, ADDRESS_TABLE_COMMAND, command, result);
        if (result.status != STATUS_OK)
          fail($sformatf("table read command %h: status %s", command, status_text(result.status)));
        command_register = command;
        for (int i = 0; i < 4; i++) begin
          agent_request(KIND_READ, ADDRESS_STAGE0 + 16'(i), 32'h0, result);
          if (result.status != STATUS_OK)
            fail($sformatf("staging read %0d: status %s", i, status_text(result.status)));
          operation.word[32 * i +: 32] = result.data;
        end
        staged = operation.word;
        staged_known = 4'hF;
      end
      OPERATION_SYNC:
        agent_sync();
      OPERATION_OWNER_MAP: begin
        epoch = reset_epoch;
        begin_change(operation.change);
        agent_request(KIND_WRITE, ADDRESS_OWNER_MAP, operation.data, result);
        end_change(operation.change, result.status == STATUS_OK, epoch);
        if (result.status != STATUS_OK)
          fail($sformatf("owner map write: status %s", status_text(result.status)));
        shadow.owner_map = operation.data[13:0];
      end
      OPERATION_CONTROL: begin
        enable_pending = 1;
        for (int p = 0; p < PORTS; p++)
          if (operation.data[p])
            port_disabled[p] = 0;
        agent_request(KIND_WRITE, ADDRESS_CONTROL, operation.data, result);
        if (result.status != STATUS_OK)
          fail($sformatf("CONTROL write: status %s", status_text(result.status)));
        else
          for (int p = 0; p < PORTS; p++)
            port_disabled[p] = !operation.data[p];
        enable_pending = 0;
      end
      default: ;
    endcase
  endtask

  initial begin
    ring_operation operation;
    forever begin
      while (operations.size() == 0)
        @(operation_event);
      operation = operations.pop_front();
      agent_execute(operation);
      operation.done = 1;
      ->operation_event;
    end
  end

  task automatic ring_run(ring_operation operation);
    operation.done = 0;
    operations.push_back(operation);
    ->operation_event;
    while (!operation.done)
      @(operation_event);
  endtask

  // ring operations for the tests

  task automatic ring_raw(logic [1:0] kind, logic [15:0] address, logic [31:0] data, output ring_result result);
    ring_operation operation;
    operation = new(OPERATION_RAW);
    operation.frame_kind = kind;
    operation.address = address;
    operation.data = data;
    ring_run(operation);
    result = operation.result;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, int expect_status = STATUS_OK);
    ring_operation operation;
    operation = new(OPERATION_ACCESS);
    operation.frame_kind = KIND_WRITE;
    operation.address = address;
    operation.data = data;
    operation.expect_status = expect_status;
    ring_run(operation);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int expect_status = STATUS_OK);
    ring_operation operation;
    operation = new(OPERATION_ACCESS);
    operation.frame_kind = KIND_READ;
    operation.address = address;
    operation.data = '0;
    operation.expect_status = expect_status;
    ring_run(operation);
    data = operation.result.data;
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic stage(logic [127:0] word);
    ring_operation operation;
    operation = new(OPERATION_STAGE);
    operation.word = word;
    ring_run(operation);
  endtask

  task automatic table_write(change_t change, logic [127:0] staging_word, int expect_status = STATUS_OK);
    ring_operation operation;
    operation = new(OPERATION_TABLE_WRITE);
    operation.change = change;
    operation.word = staging_word;
    operation.expect_status = expect_status;
    ring_run(operation);
  endtask

  task automatic write_bucket(int slice, int subbank, int row, logic [127:0] word);
    table_write(make_change(CHANGE_BUCKET, slice, subbank, row, word), word);
  endtask

  task automatic write_filter(int row, logic [127:0] word);
    table_write(make_change(CHANGE_FILTER, 0, 0, row, word), word);
  endtask

  task automatic write_ternary(int entry, logic [127:0] word, logic [127:0] junk = '0);
    table_write(make_change(CHANGE_TERNARY, 0, 0, entry, word),
                word | (junk & ~ternary_staging(1, 16'hFFFF, 31, 16'hFFFF)));
  endtask

  task automatic write_owner_map(logic [31:0] value);
    ring_operation operation;
    operation = new(OPERATION_OWNER_MAP);
    operation.change = make_change(CHANGE_OWNER_MAP, 0, 0, 0, {96'h0, value});
    operation.data = value;
    ring_run(operation);
  endtask

  task automatic write_control(logic [31:0] value);
    ring_operation operation;
    operation = new(OPERATION_CONTROL);
    operation.data = value;
    ring_run(operation);
  endtask

  task automatic read_table(int table_id, int slice, int subbank, int row, int copy, output logic [127:0] word);
    ring_operation operation;
    operation = new(OPERATION_TABLE_READ);
    operation.data = table_command(table_id, 0, slice, subbank, row, copy);
    ring_run(operation);
    word = operation.word;
  endtask

  task automatic sync_tables();
    ring_operation operation;
    operation = new(OPERATION_SYNC);
    ring_run(operation);
  endtask

  // port control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_traffic(int valid, int ready);
    for (int p = 0; p < PORTS; p++) begin
      valid_percent[p] = valid;
      rsp_ready_percent[p] = ready;
    end
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() > 0 || has_request(p) || drove_valid[p])
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++)
      if (rsp_ready_percent[p] == 0)
        rsp_ready_percent[p] = 100;
    while (!ports_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ports_idle())
      for (int p = 0; p < PORTS; p++)
        if (expected[p].size() > 0 || has_request(p) || drove_valid[p])
          fail($sformatf("port %0d not drained: %0d outstanding, %0d queued, valid %0d, ready %0d", p,
                         expected[p].size(), source[p].size() + generate_left[p], drove_valid[p], saw_ready[p]));
  endtask

  task automatic stop_generators();
    for (int p = 0; p < PORTS; p++)
      generate_left[p] = 0;
  endtask

  task automatic lookup_alone(int p, logic [127:0] key, output int latency);
    request_t request;
    longint target;
    int waited;
    request.key = key;
    request.tag = 8'($urandom);
    source[p].push_back(request);
    target = answered_count[p] + 1;
    waited = 0;
    while (answered_count[p] < target && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (answered_count[p] < target) begin
      fail($sformatf("port %0d: lookup of %h not answered", p, key));
      latency = 999;
    end else
      latency = last_latency[p];
    wait_cycles(4);
  endtask

  task automatic measure_rates(int warmup, int window, output int rate [PORTS]);
    longint start [PORTS];
    wait_cycles(warmup);
    for (int p = 0; p < PORTS; p++)
      start[p] = accepted_count[p];
    wait_cycles(window);
    for (int p = 0; p < PORTS; p++)
      rate[p] = int'((accepted_count[p] - start[p]) * 1000 / window);
  endtask

  // resets

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * (0.35 + 0.3 * ($urandom_range(100) / 100.0)));
    rst_n = 0;
    reset_fall_time = $realtime;
  endtask

  task automatic release_core_reset();
    core_release_request = 1;
    while (core_release_request)
      @(posedge clk);
  endtask

  task automatic wait_ready_after_reset();
    while (!(rst_n && rst_high_edges >= READY_EDGE + 1))
      @(posedge clk);
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(ring_period_ns * 0.5);
    ring_rst_n = 0;
  endtask

  task automatic release_ring_reset();
    ring_release_request = 1;
    while (ring_release_request)
      @(ring_event);
  endtask

  // CONTROL as it reads back: the enable bits and the lookups in flight that the first read reported
  function automatic logic [31:0] control_value(logic [31:0] written);
    return {19'h0, 5'(lookups_in_flight), 4'h0, written[3:0]};
  endfunction

  task automatic read_lookups_in_flight();
    logic [31:0] control;
    reg_read(ADDRESS_CONTROL, control);
    lookups_in_flight = int'(control[12:8]);
    if (control[31:13] != 0 || control[7:0] != 8'h0F || lookups_in_flight < 12 || lookups_in_flight > 24)
      fail($sformatf("CONTROL reads %h after reset, expected ports enabled and 12 to 24 lookups in flight", control));
  endtask

  task automatic power_on();
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(12);
    release_ring_reset();
    release_core_reset();
    wait_ready_after_reset();
    read_lookups_in_flight();
    idle_ready_check = 1;
  endtask

  // tests

  task automatic test_random();
    logic [15:0] first_blocks [$];
    logic [127:0] heads [$];
    logic [127:0] key;
    logic [31:0] map;
    int count;
    for (int i = 0; i < 20; i++)
      first_blocks.push_back(16'($urandom));
    if (seed % 2 == 0) begin
      map = 32'($urandom) & 32'h3FFF;
      write_owner_map(map);
      $display("owner map %h", map);
    end
    void'(loader.add_route('0, 0, 16'($urandom_range(65535, 1))));
    loader.load_random(40, first_blocks);
    loader.add_decoys(12);
    loader.add_hidden(10);
    for (int i = 0; i < 12; i++)
      shadow.set_filter_bit(loader.random_key(), $urandom_range(6));

    // heads with all seven bins, and filter bits 127:112 that lookups ignore
    for (int i = 0; i < 3; i++) begin
      heads.push_back(loader.spread_key());
      for (int b = 0; b < 7; b++)
        void'(loader.add_route(heads[i], 16 * (b + 1) + $urandom_range(16, 1), 16'($urandom_range(65535, 1))));
    end
    foreach (shadow.dirty_filter[row])
      shadow.filter[row][127:112] = 16'($urandom);
    sync_tables();

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 300; i++)
        key_pool[p].push_back(loader.key_mixed(first_blocks));
      for (int i = 0; i < 40; i++)
        key_pool[p].push_back(loader.key_in('{prefix: heads[i % 3], length: 16 + 8 * (i % 12), next_hop: 0}));
      generate_left[p] = 1600;
    end
    set_traffic(75, 60);

    // seven-bin lookups back to back on every port, between lookups with fewer bins or none
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 60; i++) begin
        if (i % 3 == 0)
          key = loader.key_in('{prefix: heads[(i + p) % 3], length: 16 + 2 * (i % 55), next_hop: 0});
        else if (i % 3 == 1)
          key = loader.key_in(loader.routes[$urandom_range(loader.routes.size() - 1)]);
        else
          key = loader.random_key();
        source[p].push_back('{key: key, tag: 8'($urandom)});
      end

    // more routes and removals under traffic
    loader.load_random(24, first_blocks);
    loader.add_decoys(6);
    sync_tables();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 200; i++)
        key_pool[p].push_back(loader.key_mixed(first_blocks));
    for (int i = 0; i < 8 && loader.routes.size() > 4; i++)
      loader.remove_route($urandom_range(loader.routes.size() - 1));
    sync_tables();
    set_traffic(90, 85);
    drain(60000);
    count = loader.routes.size();
    $display("random: %0d routes, %0d refused, %0d lookups", count, loader.refused,
             accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3]);
  endtask

  task automatic send_keys(logic [127:0] keys [$]);
    request_t request;
    foreach (keys[i]) begin
      request.key = keys[i];
      request.tag = 8'($urandom);
      source[i % PORTS].push_back(request);
    end
  endtask

  task automatic test_boundaries();
    logic [127:0] keys [$];
    logic [127:0] chain;
    logic [127:0] other;
    logic [127:0] key;
    int lengths [$];
    int slice;
    int subbank;
    int row;
    logic [63:0] entry;
    logic [63:0] decoy;
    logic [6:0][31:0] hashes;
    set_traffic(100, 100);

    // empty tables miss, with and without candidate bins
    for (int i = 0; i < 40; i++)
      keys.push_back(loader.random_key());
    for (int i = 0; i < 6; i++)
      keys.push_back(loader.fresh_key_with(7'h7F));
    sync_tables();
    for (int i = 0; i < 6; i++)
      keys.push_back(loader.key_in('{prefix: keys[40 + i], length: 16, next_hop: 0}));
    send_keys(keys);
    drain();
    keys.delete();

    // one chain of boundary lengths on one key
    chain = loader.spread_key();
    lengths = '{0, 16, 17, 32, 33, 48, 49, 64, 65, 80, 81, 96, 97, 112, 113, 128};
    foreach (lengths[i])
      if (loader.add_route(chain, lengths[i], 16'(16'h1000 + lengths[i])) != INSERT_STORED)
        fail($sformatf("loader refused /%0d of the boundary chain", lengths[i]));

    // a third prefix on a full head is refused
    if (loader.add_route(chain, 20, 16'h2020) != INSERT_REFUSED)
      fail("loader stored a third prefix on a full bucket");
    if (loader.add_route(chain, 120, 16'h2120) != INSERT_REFUSED)
      fail("loader stored a third prefix of bin 6 on a full bucket");

    // a second chain stored longest first, so the longer tail sits in entry 0
    other = loader.spread_key();
    lengths = '{128, 115, 64, 50, 31, 18, 15, 1};
    foreach (lengths[i])
      if (loader.add_route(other, lengths[i], 16'(16'h3000 + lengths[i])) != INSERT_STORED)
        fail($sformatf("loader refused /%0d of the second chain", lengths[i]));
    sync_tables();

    for (int r = 0; r < 3; r++) begin
      keys.push_back(loader.key_in('{prefix: chain, length: 128, next_hop: 0}));
      keys.push_back(loader.key_in('{prefix: other, length: 128, next_hop: 0}));
      foreach (lengths[i]) begin
        key = other;
        key[128 - lengths[i]] ^= 1'b1;
        keys.push_back(key);
      end
    end
    lengths = '{16, 17, 32, 33, 48, 49, 64, 65, 80, 81, 96, 97, 112, 113, 128};
    for (int r = 0; r < 3; r++) begin
      foreach (lengths[i]) begin
        key = loader.key_in('{prefix: chain, length: lengths[i], next_hop: 0});
        keys.push_back(key);
        key[128 - lengths[i]] ^= 1'b1;
        keys.push_back(key);
      end
    end
    send_keys(keys);
    drain();
    keys.delete();

    // entry 0 wins between equal tails, and the lower index between equal ternary lengths
    key = loader.fresh_key_with(7'b0000100);
    hashes = key_hashes(key);
    slice = shadow.owner(2);
    subbank = int'(hashes[2][9:8]);
    row = int'(hashes[2][7:0]);
    entry = make_entry(2, hashes[2][31:10], key_block(key, 3), 7, 16'hAAAA);
    shadow.put_entry(slice, subbank, row, 0, entry);
    entry[15:0] = 16'hBBBB;
    shadow.put_entry(slice, subbank, row, 1, entry);
    other = loader.fresh_key_with(7'b0001000);
    hashes = key_hashes(other);
    slice = shadow.owner(3);
    subbank = int'(hashes[3][9:8]);
    row = int'(hashes[3][7:0]);
    entry = make_entry(3, hashes[3][31:10], key_block(other, 4), 3, 16'hCCCC);
    shadow.put_entry(slice, subbank, row, 0, entry);
    entry = make_entry(3, hashes[3][31:10], key_block(other, 4), 9, 16'hDDDD);
    shadow.put_entry(slice, subbank, row, 1, entry);
    shadow.put_ternary(3, 1, key[127:112], 12, 16'h0303);
    shadow.put_ternary(9, 1, key[127:112], 12, 16'h0909);
    shadow.put_ternary(12, 1, key[127:112] ^ 16'h0008, 12, 16'h0C0C);
    sync_tables();
    for (int r = 0; r < 6; r++) begin
      keys.push_back(loader.key_in('{prefix: key, length: 55, next_hop: 0}));
      keys.push_back(loader.key_in('{prefix: other, length: 73, next_hop: 0}));
      keys.push_back(loader.key_in('{prefix: other, length: 67, next_hop: 0}));
      keys.push_back(loader.key_in('{prefix: key, length: 12, next_hop: 0}));
      keys.push_back(loader.key_in('{prefix: key ^ (128'h1 << 116), length: 12, next_hop: 0}));
    end
    send_keys(keys);
    drain();
    keys.delete();

    // entries that match all but one field: bin, fingerprint, tail, or tail length
    key = loader.fresh_key_with(7'b1111000);
    hashes = key_hashes(key);
    for (int b = 3; b < 7; b++) begin
      entry = make_entry(b, hashes[b][31:10], key_block(key, b + 1), 16, 16'(16'h4000 + b));
      decoy = entry;
      case (b)
        3: decoy[39:37] = 3'd4;
        4: decoy[40] ^= 1'b1;
        5: decoy[16] ^= 1'b1;
        default: decoy[36:32] = 5'd0;
      endcase
      shadow.put_entry(shadow.owner(b), int'(hashes[b][9:8]), int'(hashes[b][7:0]), 0, decoy);
    end
    entry = make_entry(4, hashes[3][31:10], key_block(key, 4), 16, 16'h4444);
    shadow.put_entry(shadow.owner(3), int'(hashes[3][9:8]), int'(hashes[3][7:0]), 1, entry);
    sync_tables();
    for (int r = 0; r < 8; r++)
      keys.push_back(key);
    send_keys(keys);
    drain();
    keys.delete();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [127:0] word;
    logic [127:0] pattern;
    logic [127:0] read_word;
    logic [15:0] address;
    logic [15:0] valid_addresses [$];
    bit is_valid;
    ring_result result;
    ring_result second;
    slot_t slot;
    int row;
    int rows [2];
    int entry_length;
    logic [127:0] ternary_words [16];
    route_t route;
    logic [127:0] hot_key;
    logic [6:0][31:0] hashes;

    ring_background_percent = 30;
    random_command_fields = 1;

    // control: enable bits, the rest read only or reading 0
    reg_check(ADDRESS_CONTROL, control_value(32'hF));
    for (int i = 0; i < 6; i++) begin
      value = i == 0 ? 32'hFFFFFFF0 : i == 1 ? 32'h0000000F : 32'($urandom);
      write_control(value);
      reg_check(ADDRESS_CONTROL, control_value(value));
    end
    write_control(32'h0000000F);

    // owner map
    reg_check(ADDRESS_OWNER_MAP, 32'h00003FE4);
    write_owner_map(32'hFFFFFFFF);
    reg_check(ADDRESS_OWNER_MAP, 32'h00003FFF);
    for (int i = 0; i < 3; i++) begin
      value = 32'($urandom);
      write_owner_map(value);
      reg_check(ADDRESS_OWNER_MAP, value & 32'h3FFF);
      write_owner_map(~value);
      reg_check(ADDRESS_OWNER_MAP, ~value & 32'h3FFF);
    end
    write_owner_map(32'h00003FE4);

    // table command and staging
    reg_check(ADDRESS_TABLE_COMMAND, 32'h0);
    for (int i = 0; i < 4; i++) begin
      value = 32'($urandom);
      reg_write(ADDRESS_STAGE0 + 16'(i), value);
      reg_check(ADDRESS_STAGE0 + 16'(i), value);
      reg_write(ADDRESS_STAGE0 + 16'(i), ~value);
      reg_check(ADDRESS_STAGE0 + 16'(i), ~value);
      staged[32 * i +: 32] = ~value;
    end
    staged_known = 4'hF;

    // addresses outside the map, one bit away from a register and a few others
    valid_addresses = '{16'h0000, 16'h0001, 16'h0002, 16'h0004, 16'h0005, 16'h0006, 16'h0007};
    foreach (valid_addresses[v]) begin
      for (int b = 0; b < 16; b++) begin
        address = valid_addresses[v] ^ (16'h1 << b);
        is_valid = 0;
        foreach (valid_addresses[w])
          if (valid_addresses[w] == address)
            is_valid = 1;
        if (is_valid)
          continue;
        reg_read(address, data, STATUS_ERROR);
        if (data != 0)
          fail($sformatf("error response to a read of %h carries data %h", address, data));
        if (v == 1 || v == 4 || b > 12)
          reg_write(address, 32'($urandom), STATUS_ERROR);
      end
    end
    reg_read(16'h0003, data, STATUS_ERROR);
    reg_write(16'h0003, 32'hFFFFFFFF, STATUS_ERROR);
    reg_read(16'hFFFF, data, STATUS_ERROR);
    reg_write(16'h0008, 32'h0, STATUS_ERROR);
    reg_check(ADDRESS_CONTROL, control_value(32'hF));
    reg_check(ADDRESS_OWNER_MAP, 32'h00003FE4);
    reg_check(ADDRESS_TABLE_COMMAND, 32'h0);
    for (int i = 0; i < 4; i++)
      reg_check(ADDRESS_STAGE0 + 16'(i), staged[32 * i +: 32]);

    // every bucket SRAM: a row, its eight neighbours one address bit away, and the complement elsewhere. The
    // neighbours overwrite the row if an address bit is stuck, and the row is read again last because a read that
    // also wrote the staging word would only show then.
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        rows[0] = $urandom_range(255);
        rows[1] = rows[0] ^ 8'h5A;
        pattern = loader.random_key();
        write_bucket(s, b, rows[0], pattern);
        for (int k = 0; k < 8; k++) begin
          word = pattern;
          word[31:0] = 32'($urandom);
          write_bucket(s, b, rows[0] ^ (1 << k), word);
        end
        write_bucket(s, b, rows[1], ~pattern);
        reg_check(ADDRESS_TABLE_COMMAND, command_register, 32'h00133FFF);
        for (int r = 0; r < 3; r++) begin
          read_table(0, s, b, rows[r % 2], $urandom_range(3), read_word);
          if (read_word != current.bucket[s][b][rows[r % 2]])
            fail($sformatf("bucket slice %0d sub-bank %0d row %0d reads %h, expected %h", s, b, rows[r % 2],
                           read_word, current.bucket[s][b][rows[r % 2]]));
        end
      end
    end

    // filter: the same for the four copies, every copy read
    rows[0] = $urandom_range(255);
    rows[1] = rows[0] ^ 8'hA5;
    pattern = loader.random_key();
    write_filter(rows[0], pattern);
    for (int k = 0; k < 8; k++) begin
      word = pattern;
      word[31:0] = 32'($urandom);
      write_filter(rows[0] ^ (1 << k), word);
    end
    write_filter(rows[1], ~pattern);
    for (int r = 0; r < 10; r++) begin
      read_table(1, $urandom_range(3), $urandom_range(3), rows[r % 2], r < 8 ? r / 2 : 0, read_word);
      if (read_word != current.filter[rows[r % 2]])
        fail($sformatf("filter copy %0d row %0d reads %h, expected %h", r < 8 ? r / 2 : 0, rows[r % 2], read_word,
                       current.filter[rows[r % 2]]));
    end

    // ternary: every entry, junk in the unused staging bits
    for (int i = 0; i < 16; i++) begin
      entry_length = i == 0 ? 0 : i == 1 ? 16 : $urandom_range(16);
      ternary_words[i] = ternary_staging($urandom_range(1), 16'($urandom), entry_length, 16'($urandom));
      write_ternary(i, ternary_words[i], loader.random_key());
    end
    for (int i = 15; i >= 0; i--) begin
      read_table(2, $urandom_range(3), $urandom_range(3), i + 16 * $urandom_range(15), $urandom_range(3), read_word);
      if (read_word != ternary_words[i])
        fail($sformatf("ternary entry %0d reads %h, expected %h", i, read_word, ternary_words[i]));
    end

    // table 3 and a ternary length above 16 are errors with no effect
    value = command_register;
    stage(128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
    reg_write(ADDRESS_TABLE_COMMAND, table_command(3, 1, 1, 2, 77, 0), STATUS_ERROR);
    reg_write(ADDRESS_TABLE_COMMAND, table_command(3, 0, 1, 2, 77, 0), STATUS_ERROR);
    reg_check(ADDRESS_TABLE_COMMAND, value);
    for (int i = 0; i < 4; i++)
      reg_check(ADDRESS_STAGE0 + 16'(i), staged[32 * i +: 32]);
    for (int bad = 17; bad < 32; bad += 7) begin
      word = ternary_staging(1, 16'($urandom), bad, 16'($urandom));
      stage(word);
      reg_write(ADDRESS_TABLE_COMMAND, table_command(2, 1, 0, 0, 5, 0), STATUS_ERROR);
      reg_check(ADDRESS_TABLE_COMMAND, value);
    end
    read_table(2, 0, 0, 5, 0, read_word);
    if (read_word != ternary_words[5])
      fail($sformatf("ternary entry 5 reads %h after a refused write, expected %h", read_word, ternary_words[5]));
    for (int i = 0; i < 16; i++)
      write_ternary(i, '0);

    // busy while an access is in progress, then while its response waits
    ring_background_percent = 0;
    reg_write(ADDRESS_STAGE0, 32'h5A5A_0001);
    staged[31:0] = 32'h5A5A_0001;
    slot.valid = 1;
    slot.id = ring_next_id++;
    slot.data = ring_frame(KIND_READ, ring_node_id, 0, ADDRESS_OWNER_MAP, 32'h0);
    ring_tx.push_back(slot);
    second = null;
    slot.id = ring_next_id++;
    slot.data = ring_frame(KIND_WRITE, ring_node_id, 0, ADDRESS_STAGE0, 32'hDEAD_BEEF);
    ring_tx.push_back(slot);
    for (int i = 0; i < 14; i++)
      ring_tx.push_back(other_frame());
    slot.id = ring_next_id++;
    slot.data = ring_frame(KIND_READ, ring_node_id, 0, ADDRESS_CONTROL, 32'h0);
    ring_tx.push_back(slot);
    for (int i = 0; i < 60 && !ring_done.exists(slot.id - 2); i++)
      @(ring_event);
    if (done_status(slot.id - 1) != STATUS_BUSY)
      fail("second request during an access was not answered busy");
    if (done_status(slot.id) != STATUS_BUSY)
      fail("request while a response waits was not answered busy");
    if (done_status(slot.id - 2) != STATUS_OK)
      fail("access overlapped by busy requests did not complete");
    else begin
      result = ring_done[slot.id - 2];
      if (result.data != 32'h3FE4)
        fail($sformatf("access overlapped by busy requests read %h, expected 00003fe4", result.data));
      if (result.response_edge - result.request_edge < 16)
        fail("response was inserted while no empty slot passed");
    end
    ring_done.delete(slot.id);
    ring_done.delete(slot.id - 1);
    ring_done.delete(slot.id - 2);
    reg_check(ADDRESS_STAGE0, 32'h5A5A_0001);

    // responses of this node's number and other nodes' frames go round unchanged
    for (int i = 0; i < 12; i++) begin
      slot = other_frame();
      if (i % 3 == 0)
        slot.data[61:56] = ring_node_id;
      if (i % 3 == 0)
        slot.data[63:62] = 2'(2 + i % 2);
      ring_tx.push_back(slot);
    end
    repeat (14) @(ring_event);

    // table accesses while lookups keep one sub-bank busy
    ring_background_percent = 20;
    random_command_fields = 0;
    for (int i = 0; i < 6; i++) begin
      route.prefix = loader.random_key();
      route.length = 16 * (i % 3) + 40;
      void'(loader.add_route(route.prefix, route.length, 16'(16'h7000 + i)));
    end
    sync_tables();
    hot_key = loader.key_in(loader.routes[0]);
    hashes = key_hashes(hot_key);
    for (int p = 0; p < PORTS; p++) begin
      key_pool[p].push_back(hot_key);
      generate_left[p] = 100000;
    end
    set_traffic(100, 100);
    ring_deadline = 10;
    for (int i = 0; i < 6; i++) begin
      row = $urandom_range(255);
      word = loader.random_key() & ~{2'b11, 62'h0, 2'b11, 62'h0};
      write_bucket(shadow.owner(1), int'(hashes[1][9:8]), row, word);
      read_table(0, shadow.owner(1), int'(hashes[1][9:8]), row, 0, read_word);
      if (read_word != word)
        fail($sformatf("bucket row %0d under traffic reads %h, expected %h", row, read_word, word));
      shadow.bucket[shadow.owner(1)][hashes[1][9:8]][row] = word;
    end
    while (loader.routes.size() > 1)
      loader.remove_route(1);
    sync_tables();
    stop_generators();
    drain();
    ring_deadline = 8;
  endtask

  task automatic test_backpressure();
    logic [15:0] first_blocks [$];
    logic [31:0] map;
    longint start [PORTS];
    longint taken;
    logic [31:0] value;
    longint start_count [PORTS];
    longint written;
    logic [127:0] key;

    for (int i = 0; i < 12; i++)
      first_blocks.push_back(16'($urandom));
    map = 32'h0000_1B1B;
    write_owner_map(map);
    void'(loader.add_route('0, 0, 16'h0D0D));
    loader.load_random(24, first_blocks, 2);
    sync_tables();
    for (int p = 0; p < PORTS; p++)
      while (key_pool[p].size() < 200) begin
        key = loader.key_mixed(first_blocks);
        if (current.candidate_count(key) <= 2)
          key_pool[p].push_back(key);
      end

    // full reorder buffer: exactly LOOKUPS_IN_FLIGHT accepted with responses held
    set_traffic(100, 0);
    for (int p = 0; p < PORTS; p++) begin
      start[p] = accepted_count[p];
      generate_left[p] = 2 * lookups_in_flight + 4;
    end
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      if (accepted_count[p] - start[p] != lookups_in_flight)
        fail($sformatf("port %0d accepted %0d lookups with responses held, expected %0d", p,
                       accepted_count[p] - start[p], lookups_in_flight));
      strict_ready[p] = 1;
    end

    // one response at a time: req_ready comes back while the reorder buffer has room
    for (int i = 0; i < lookups_in_flight + 6; i++) begin
      taken = answered_count[0];
      for (int p = 0; p < PORTS; p++)
        response_credit[p] = 1;
      while (answered_count[0] == taken)
        @(posedge clk);
      wait_cycles(3 + $urandom_range(6));
    end
    for (int p = 0; p < PORTS; p++) begin
      strict_ready[p] = 0;
      response_credit[p] = -1;
    end
    set_traffic(100, 100);
    drain();

    // random response back-pressure, long and short stalls
    for (int p = 0; p < PORTS; p++)
      generate_left[p] = 600;
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        valid_percent[p] = 60 + $urandom_range(40);
        rsp_ready_percent[p] = $urandom_range(100);
      end
      wait_cycles(150);
    end
    set_traffic(100, 100);
    drain();

    // port enable bits under traffic: a disabled port accepts nothing and its lookups in flight complete
    for (int p = 0; p < PORTS; p++)
      generate_left[p] = 100000;
    wait_cycles(100);
    for (int i = 0; i < 6; i++) begin
      value = 32'($urandom_range(14)) | (i == 0 ? 32'hFFFFFFF0 : 32'h0);
      write_control(value);
      written = cycle;
      for (int p = 0; p < PORTS; p++)
        start_count[p] = accepted_count[p];
      wait_cycles(150);
      for (int p = 0; p < PORTS; p++) begin
        if (!value[p] && accepted_count[p] != start_count[p])
          fail($sformatf("port %0d accepted %0d lookups while disabled", p, accepted_count[p] - start_count[p]));
        if (!value[p] && expected[p].size() != 0)
          fail($sformatf({"port %0d: %0d lookups in flight, the oldest accepted at edge %0d, not answered by ",
                          "edge %0d while disabled since edge %0d"}, p, expected[p].size(),
                         expected[p][0].accept_cycle, cycle, written));
        if (value[p] && accepted_count[p] - start_count[p] < 50)
          fail($sformatf("enabled port %0d accepted only %0d lookups in 150 cycles", p,
                         accepted_count[p] - start_count[p]));
      end
      reg_check(ADDRESS_CONTROL, control_value(value));
    end
    write_control(32'h0000000F);
    wait_cycles(200);
    stop_generators();
    drain();
  endtask

  function automatic bit can_move(int bin, int new_slice);
    int old_slice;
    int needed;
    logic [63:0] entry;
    old_slice = shadow.owner(bin);
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 256; r++) begin
        needed = 0;
        for (int e = 0; e < 2; e++) begin
          entry = shadow.bucket[old_slice][b][r][64 * e +: 64];
          if (entry[36:32] != 0 && int'(entry[39:37]) == bin)
            needed++;
        end
        if (needed > shadow.free_entries(new_slice, b, r))
          return 0;
      end
    return 1;
  endfunction

  // move a bin: copy its entries to the new slice, switch the owner map, then remove the old entries
  task automatic move_bin(int bin, int new_slice);
    int old_slice;
    logic [63:0] entry;
    logic [31:0] map;
    old_slice = shadow.owner(bin);
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 256; r++)
        for (int e = 0; e < 2; e++) begin
          entry = shadow.bucket[old_slice][b][r][64 * e +: 64];
          if (entry[36:32] != 0 && int'(entry[39:37]) == bin) begin
            if (shadow.bucket[new_slice][b][r][32 +: 5] == 0)
              shadow.put_entry(new_slice, b, r, 0, entry);
            else
              shadow.put_entry(new_slice, b, r, 1, entry);
          end
        end
    sync_tables();
    map = {18'h0, shadow.owner_map};
    map[2 * bin +: 2] = 2'(new_slice);
    write_owner_map(map);
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 256; r++)
        for (int e = 0; e < 2; e++) begin
          entry = shadow.bucket[old_slice][b][r][64 * e +: 64];
          if (entry[36:32] != 0 && int'(entry[39:37]) == bin)
            shadow.put_entry(old_slice, b, r, e, 64'h0);
        end
    sync_tables();
  endtask

  task automatic test_ternary_update();
    logic [15:0] first_blocks [$];
    logic [15:0] values [4];
    logic [127:0] word;
    logic [127:0] key;

    for (int i = 0; i < 12; i++)
      first_blocks.push_back(16'($urandom));
    values[0] = 16'($urandom);
    values[1] = values[0] ^ 16'h0001;
    values[2] = values[0] ^ 16'h0100;
    values[3] = values[0] ^ 16'h8000;
    void'(loader.add_route({values[0], 112'h0}, 4, 16'h0404));
    void'(loader.add_route({values[0], 112'h0}, 7, 16'h0707));
    void'(loader.add_route({values[2], loader.random_key()} >> 16, 16, 16'h1616));
    void'(loader.add_route({values[0], 112'h0} | (loader.random_key() >> 16), 36, 16'h3636));
    void'(loader.add_route({values[1], 112'h0} | (loader.random_key() >> 16), 60, 16'h6060));
    loader.load_random(24, first_blocks);
    sync_tables();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 100; i++)
        key_pool[p].push_back(loader.key_mixed(first_blocks));
      for (int i = 0; i < 200; i++) begin
        key = loader.random_key();
        key[127:112] = values[$urandom_range(3)] ^ (i % 3 == 0 ? 16'($urandom) & 16'h00FF : 16'h0);
        if (i % 7 == 0)
          key = loader.key_in(loader.routes[$urandom_range(4)]);
        key_pool[p].push_back(key);
      end
      generate_left[p] = 1000000;
    end
    set_traffic(100, 100);

    // one ternary entry replaced again and again; a mixed entry would give an answer of neither
    for (int i = 0; i < 40; i++) begin
      word = ternary_staging(i % 5 != 4, values[$urandom_range(3)], 6 + $urandom_range(10), 16'($urandom));
      write_ternary(15, word, loader.random_key());
      shadow.put_ternary(15, word[24], word[47:32], int'(word[20:16]), word[15:0]);
      shadow.dirty_ternary.delete(15);
      wait_cycles($urandom_range(40));
    end
    stop_generators();
    drain();
  endtask

  task automatic test_remap();
    logic [15:0] first_blocks [$];
    int moves [$];
    int bin;
    int target;

    for (int i = 0; i < 16; i++)
      first_blocks.push_back(16'($urandom));
    loader.load_random(40, first_blocks);
    sync_tables();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 300; i++)
        key_pool[p].push_back(loader.key_mixed(first_blocks));
      generate_left[p] = 1000000;
    end
    set_traffic(100, 100);

    // move bins between slices under traffic, by the copy, map, remove procedure
    moves = '{0, 1, 4, 2, 0, 6, 3, 5, 1};
    foreach (moves[i]) begin
      bin = moves[i];
      target = (shadow.owner(bin) + 1 + $urandom_range(2)) % 4;
      for (int t = 0; t < 4 && !can_move(bin, target); t++)
        target = (target + 1) % 4;
      if (target == shadow.owner(bin) || !can_move(bin, target))
        continue;
      move_bin(bin, target);
      $display("bin %0d moved to slice %0d, owner map %h", bin, target, shadow.owner_map);
    end
    reg_check(ADDRESS_OWNER_MAP, {18'h0, shadow.owner_map});
    wait_cycles(200);
    stop_generators();
    drain();
  endtask

  task automatic test_core_reset();
    logic [15:0] first_blocks [$];
    ring_result polls [$];
    ring_result result;
    bit polling;
    longint start [PORTS];
    realtime fall;
    realtime rise;
    realtime next_edge;
    logic [31:0] control;
    int must_error;
    int must_ok;
    int from_fall;
    int from_rise;
    int id;
    slot_t slot;

    ring_background_percent = 20;
    for (int i = 0; i < 12; i++)
      first_blocks.push_back(16'($urandom));
    for (int round = 0; round < 2; round++) begin
      write_owner_map(32'h0000_2D1E);
      control = round == 0 ? 32'h7 : 32'hF;
      write_control(control);
      loader.load_random(20, first_blocks);
      sync_tables();
      for (int p = 0; p < PORTS; p++) begin
        key_pool[p].delete();
        for (int i = 0; i < 100; i++)
          key_pool[p].push_back(loader.key_mixed(first_blocks));
        generate_left[p] = 1000000;
      end
      set_traffic(90, 70);
      wait_cycles(300 + $urandom_range(200));

      // the second reset comes with every reorder buffer full of finished lookups
      if (round == 1) begin
        set_traffic(100, 0);
        wait_cycles(80);
      end

      // ring accesses back to back through the reset, with other nodes' frames between them
      polling = 1;
      polls.delete();
      fork
        while (polling) begin
          ring_raw(KIND_READ, ADDRESS_CONTROL, 32'h0, result);
          polls.push_back(result);
        end
        begin
          assert_core_reset();
          fall = reset_fall_time;
          wait_cycles(16 + $urandom_range(20));
          for (int p = 0; p < PORTS; p++)
            start[p] = accepted_count[p];
          set_traffic(90, 70);
          release_core_reset();
          while (!(rst_n && rst_high_edges >= READY_EDGE))
            @(posedge clk);
          @(posedge clk);
          #(drive_ns + 0.01);
          rise = ready_rise_time;
          for (int p = 0; p < PORTS; p++)
            if (first_accept_edge[p] != READY_EDGE)
              fail($sformatf("port %0d: the request held through reset was accepted at edge %0d, expected %0d", p,
                             first_accept_edge[p], READY_EDGE));
          wait_cycles(200);
          polling = 0;
        end
      join

      must_error = 0;
      must_ok = 0;
      foreach (polls[i]) begin
        if (polls[i].status == STATUS_TIMEOUT)
          continue;
        from_fall = ring_edge_after(polls[i].request_time, fall);
        from_rise = ring_edge_after(polls[i].request_time, rise);
        if (from_fall >= 3 && from_rise <= 0) begin
          must_error++;
          if (polls[i].status != STATUS_ERROR)
            fail($sformatf("core access at ring edge %0d after rst_n fell, %0d after req_ready rose, answered %s",
                           from_fall, from_rise, status_text(polls[i].status)));
        end else if (from_rise >= 5) begin
          must_ok++;
          if (polls[i].status != STATUS_OK || polls[i].data != control_value(32'hF))
            fail($sformatf("core access at ring edge %0d after req_ready rose answered %s data %h", from_rise,
                           status_text(polls[i].status), polls[i].data));
        end else if (from_fall < -12) begin
          must_ok++;
          if (polls[i].status != STATUS_OK || polls[i].data != control_value(control))
            fail($sformatf("core access before the reset answered %s data %h", status_text(polls[i].status),
                           polls[i].data));
        end
      end
      $display("core reset %0d: %0d accesses answered with error in the reset window, %0d ok around it", round,
               must_error, must_ok);
      if (must_error < 5)
        fail("too few ring accesses fell inside the core reset");
      reg_check(ADDRESS_OWNER_MAP, 32'h00003FE4);
      reg_check(ADDRESS_CONTROL, control_value(32'hF));
      reg_check(ADDRESS_TABLE_COMMAND, 32'h0);
      wait_cycles(100);
    end

    // the last ring edge before req_ready rises gets an error, the fifth edge after it is handled
    stop_generators();
    drain();
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    while (!(rst_n && rst_high_edges >= 1))
      @(posedge clk);
    rise = $realtime - period_ns + 259 * period_ns;
    ring_background_percent = 0;
    wait_ring_idle();
    slot.valid = 1;
    for (int target = 0; target <= 5; target += 5) begin
      do begin
        @(ring_event);
        next_edge = $realtime - ring_sample_ns + ring_period_ns;
      end while (ring_edge_after(next_edge + ring_sample_ns, rise) < target);
      if (ring_edge_after(next_edge + ring_sample_ns, rise) != target)
        fail($sformatf("could not place an access at ring edge %0d after req_ready rose", target));
      id = ring_next_id++;
      slot.id = id;
      slot.data = ring_frame(KIND_READ, ring_node_id, 0, target == 0 ? ADDRESS_CONTROL : ADDRESS_OWNER_MAP, 32'h0);
      ring_tx.push_back(slot);
      wait_result(id, result);
      $display("access at ring edge %0d after req_ready rose: %s", target, status_text(result.status));
      if (target == 0 && result.status != STATUS_ERROR)
        fail("access at the last ring edge before req_ready rose was not answered with error");
      if (target == 5 && (result.status != STATUS_OK || result.data != 32'h3FE4))
        fail($sformatf("access at ring edge 5 after req_ready rose answered %s data %h", status_text(result.status),
                       result.data));
    end
    if (ready_rise_time != rise)
      fail($sformatf("req_ready rose at %0.3f ns, expected %0.3f ns", ready_rise_time, rise));

    loader.load_random(16, first_blocks);
    sync_tables();
    for (int p = 0; p < PORTS; p++) begin
      key_pool[p].delete();
      for (int i = 0; i < 100; i++)
        key_pool[p].push_back(loader.key_mixed(first_blocks));
      generate_left[p] = 300;
    end
    set_traffic(100, 100);
    drain();
  endtask

  task automatic test_ring_reset();
    logic [15:0] first_blocks [$];
    slot_t slot;
    ring_result result;
    int ids [4];
    logic [31:0] data;

    for (int i = 0; i < 12; i++)
      first_blocks.push_back(16'($urandom));
    loader.load_random(20, first_blocks);
    sync_tables();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 100; i++)
        key_pool[p].push_back(loader.key_mixed(first_blocks));
      generate_left[p] = 1000000;
    end
    set_traffic(90, 80);
    ring_background_percent = 10;
    reg_write(ADDRESS_STAGE1, 32'h1111_1111);

    // reset while a finished access waits for an empty slot: the response is lost, the write stays
    ring_background_percent = 0;
    wait_ring_idle();
    slot.valid = 1;
    slot.id = ring_next_id++;
    ids[0] = slot.id;
    slot.data = ring_frame(KIND_WRITE, ring_node_id, 0, ADDRESS_STAGE1, 32'h2222_2222);
    ring_tx.push_back(slot);
    for (int i = 0; i < 40; i++)
      ring_tx.push_back(other_frame());
    repeat (14) @(ring_event);
    assert_ring_reset();
    ring_tx.delete();
    repeat (4) @(ring_event);
    if (done_status(ids[0]) != STATUS_DROPPED)
      fail("response waiting at the ring reset was not lost");
    ring_done.delete(ids[0]);

    // frames at edges 1 and 2 are dropped, the frame at edge 3 is handled
    slot.id = ring_next_id++;
    ids[1] = slot.id;
    slot.data = ring_frame(KIND_READ, ring_node_id, 0, ADDRESS_OWNER_MAP, 32'h0);
    ring_tx.push_back(slot);
    ring_tx.push_back(other_frame());
    slot.id = ring_next_id++;
    ids[2] = slot.id;
    slot.data = ring_frame(KIND_READ, ring_node_id, 0, ADDRESS_STAGE1, 32'h0);
    ring_tx.push_back(slot);
    ring_deadline = 12;
    release_ring_reset();
    wait_result(ids[2], result);
    if (!ring_done_dropped(ids[1]))
      fail("request at edge 1 after the ring reset was not dropped");
    if (result.status != STATUS_OK || result.data != 32'h2222_2222)
      fail($sformatf("request at edge 3 after the ring reset: status %s data %h, expected ok 22222222",
                     status_text(result.status), result.data));
    ring_deadline = 8;

    // reset during an access in the core, then the other order of dropped frames
    ring_background_percent = 10;
    reg_write(ADDRESS_OWNER_MAP, 32'h3FE4);
    ring_background_percent = 0;
    wait_ring_idle();
    slot.id = ring_next_id++;
    ids[0] = slot.id;
    slot.data = ring_frame(KIND_WRITE, ring_node_id, 0, ADDRESS_STAGE1, 32'h3333_3333);
    ring_tx.push_back(slot);
    repeat (2) @(ring_event);
    assert_ring_reset();
    repeat (5) @(ring_event);
    ring_done.delete(ids[0]);
    ring_tx.push_back(other_frame());
    slot.id = ring_next_id++;
    ids[1] = slot.id;
    slot.data = ring_frame(KIND_WRITE, ring_node_id, 0, ADDRESS_STAGE1, 32'h4444_4444);
    ring_tx.push_back(slot);
    ring_tx.push_back(other_frame());
    slot.id = ring_next_id++;
    ids[2] = slot.id;
    slot.data = ring_frame(KIND_READ, ring_node_id, 0, ADDRESS_STAGE1, 32'h0);
    ring_tx.push_back(slot);
    ring_deadline = 12;
    release_ring_reset();
    wait_result(ids[2], result);
    if (!ring_done_dropped(ids[1]))
      fail("request at edge 2 after the ring reset was not dropped");
    if (result.status != STATUS_OK || (result.data != 32'h3333_3333 && result.data != 32'h2222_2222))
      fail($sformatf("read after a ring reset during an access: status %s data %h", status_text(result.status),
                     result.data));
    $display("write in progress at the ring reset %s", result.data == 32'h3333_3333 ? "completed" : "was not seen");
    ring_deadline = 8;

    ring_background_percent = 25;
    for (int i = 0; i < 6; i++) begin
      data = 32'($urandom);
      reg_write(ADDRESS_STAGE1, data);
      reg_check(ADDRESS_STAGE1, data);
    end
    staged_known = '0;
    loader.load_random(8, first_blocks);
    sync_tables();
    stop_generators();
    drain();
  endtask

  function automatic int done_status(int id);
    ring_result result;
    if (!ring_done.exists(id))
      return -1;
    result = ring_done[id];
    return result.status;
  endfunction

  function automatic bit ring_done_dropped(int id);
    bit dropped;
    dropped = done_status(id) == STATUS_DROPPED;
    if (ring_done.exists(id))
      ring_done.delete(id);
    return dropped;
  endfunction

  task automatic wait_result(int id, output ring_result result);
    longint deadline;
    deadline = ring_cycle + 100;
    while (!ring_done.exists(id) && ring_cycle < deadline)
      @(ring_event);
    if (!ring_done.exists(id)) begin
      fail("ring request not answered");
      result = new();
      result.status = STATUS_TIMEOUT;
      return;
    end
    result = ring_done[id];
    ring_done.delete(id);
  endtask

  // ring edges counted from a time: the first edge after it is 1
  function automatic int ring_edge_after(realtime sample_time, realtime from);
    return int'($ceil((sample_time - ring_sample_ns - from) / ring_period_ns - 0.001));
  endfunction

  task automatic wait_ring_idle();
    while (node_busy || ring_tx.size() > 0)
      @(ring_event);
  endtask

  // latency of one lookup alone, checked against the table of the specification
  string case_name [$];
  logic [31:0] case_map [$];
  logic [6:0] case_bins [$];
  int case_latency [$];
  bit case_at_most [$];
  bit case_hit [$];
  bit case_subbank [$];

  function automatic void add_case(string name, logic [31:0] map, logic [6:0] bin_set, int latency, bit at_most = 0,
                                   bit hit = 1, bit subbank = 0);
    case_name.push_back(name);
    case_map.push_back(map);
    case_bins.push_back(bin_set);
    case_latency.push_back(latency);
    case_at_most.push_back(at_most);
    case_hit.push_back(hit);
    case_subbank.push_back(subbank);
  endfunction

  task automatic test_latency();
    logic [127:0] key;
    logic [31:0] map;
    int latency;
    int top;
    int lower;
    int worst;

    add_case("no candidate bin, ternary hit", 32'h3FE4, 7'b0, 4);
    add_case("no candidate bin, default route", 32'h3FE4, 7'b0, 4, 0, 0);
    for (int b = 0; b < 7; b++)
      add_case($sformatf("one candidate bin %0d", b), 32'h3FE4, 7'(1 << b), 9);
    add_case("one candidate bin with no entry", 32'h3FE4, 7'b0000010, 9, 0, 0);
    add_case("bins 0 and 1, different slices", 32'h3FE4, 7'b0000011, 9);
    add_case("bins 1 and 2, different slices", 32'h3FE4, 7'b0000110, 9);
    add_case("bins 0 and 5, different slices", 32'h3FE4, 7'b0100001, 9);
    add_case("bins 2 and 6, different slices", 32'h3FE4, 7'b1000100, 9);
    add_case("bins 3 and 4 on slice 3", 32'h3FE4, 7'b0011000, 10);
    add_case("bins 3 to 5 on slice 3", 32'h3FE4, 7'b0111000, 11);
    add_case("bins 3 to 6 on slice 3", 32'h3FE4, 7'b1111000, 12);
    add_case("seven bins, reset owner map", 32'h3FE4, 7'b1111111, 12);
    add_case("seven bins with no entry, reset owner map", 32'h3FE4, 7'b1111111, 12, 0, 0);
    add_case("bins 3 and 4 on one sub-bank of slice 3", 32'h3FE4, 7'b0011000, 10, 0, 1, 1);
    add_case("bins 5 and 6 on one sub-bank of slice 3", 32'h3FE4, 7'b1100000, 10, 0, 1, 1);
    add_case("bins 3 to 6 on one sub-bank of slice 3", 32'h3FE4, 7'b1111000, 12, 0, 1, 1);
    add_case("bins 0 and 1 on slice 3", 32'h3FFF, 7'b0000011, 10);
    add_case("five bins on slice 3", 32'h3FFF, 7'b0011111, 13);
    add_case("six bins on slice 3", 32'h3FFF, 7'b1110111, 14);
    add_case("seven bins on slice 3", 32'h3FFF, 7'b1111111, 15);
    add_case("bins 0 and 6 on one sub-bank of slice 3", 32'h3FFF, 7'b1000001, 10, 0, 1, 1);
    add_case("seven bins on slice 0", 32'h0000, 7'b1111111, 15);
    add_case("seven bins on slice 0, no entry", 32'h0000, 7'b1111111, 15, 0, 0);
    add_case("seven bins over all slices", 32'h1B1B, 7'b1111111, 15, 1);

    set_traffic(100, 100);
    void'(loader.add_route('0, 0, 16'h0001));
    sync_tables();
    map = 32'h3FE4;
    worst = 0;
    foreach (case_name[i]) begin
      if (case_map[i] != map) begin
        map = case_map[i];
        write_owner_map(map);
      end
      if (case_subbank[i])
        key = loader.key_on_subbank(case_bins[i], $urandom_range(3));
      else
        key = loader.fresh_key_with(case_bins[i]);
      top = -1;
      lower = -1;
      for (int b = 0; b < 7; b++)
        if (case_bins[i][b]) begin
          lower = top;
          top = b;
        end
      if (case_hit[i] && top >= 0)
        void'(loader.add_route(key, 16 * (top + 1) + 1 + $urandom_range(15), 16'(16'h5000 + top)));
      if (case_hit[i] && lower >= 0)
        void'(loader.add_route(key, 16 * (lower + 1) + 1 + $urandom_range(15), 16'(16'h5100 + lower)));
      if (shadow.candidates(key) != case_bins[i])
        fail($sformatf("latency case %s has candidate bins %b", case_name[i], shadow.candidates(key)));
      if (case_hit[i] && top < 0)
        void'(loader.add_route(key, 16, 16'h5555));
      sync_tables();
      for (int r = 0; r < 4; r++) begin
        lookup_alone(r, key, latency);
        if (case_at_most[i] ? latency > case_latency[i] : latency != case_latency[i])
          fail($sformatf("latency of %s (owner map %h): %0d cycles on port %0d, expected %s%0d", case_name[i], map,
                         latency, r, case_at_most[i] ? "at most " : "", case_latency[i]));
        if (latency > worst)
          worst = latency;
      end
      $display("latency %s: %0d cycles", case_name[i], latency);
    end
    write_owner_map(32'h3FE4);
    $display("FIGURE uncontended_latency_cycles %0d", worst);
  endtask

  // sustained rates
  int figure_rate;

  task automatic rate_case(string name, int ports_mask, bit check, output int slowest, input int window = 2000);
    int rate [PORTS];
    string text;
    for (int p = 0; p < PORTS; p++) begin
      generate_left[p] = (ports_mask >> p) & 1 ? 1000000 : 0;
      valid_percent[p] = 100;
      rsp_ready_percent[p] = 100;
    end
    measure_rates(100, window, rate);
    stop_generators();
    slowest = 1000;
    text = "";
    for (int p = 0; p < PORTS; p++)
      if ((ports_mask >> p) & 1) begin
        text = {text, $sformatf(" port %0d %0d", p, rate[p])};
        if (rate[p] < slowest)
          slowest = rate[p];
      end
    $display("rate %s: lookups per kcycle%s", name, text);
    if (check && slowest < 500)
      fail($sformatf("rate %s: %0d lookups per kcycle, below 500", name, slowest));
    drain();
  endtask

  function automatic logic [127:0] pick_two_bin_key(logic [15:0] first_blocks [$]);
    logic [127:0] key;
    for (int tries = 0; tries < 1000; tries++) begin
      key = loader.key_in(loader.routes[$urandom_range(loader.routes.size() - 1)]);
      if (current.candidate_count(key) == 2)
        return key;
    end
    return key;
  endfunction

  task automatic test_workload();
    logic [15:0] first_blocks [$];
    logic [127:0] key;
    int slowest;
    int rate;
    realtime start_time;

    for (int i = 0; i < 24; i++)
      first_blocks.push_back(16'($urandom));
    void'(loader.add_route('0, 0, 16'h0100));
    loader.load_random(56, first_blocks, 2);
    loader.add_decoys(8);
    sync_tables();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 400; i++) begin
        key = loader.key_mixed(first_blocks);
        if (current.candidate_count(key) <= 2)
          key_pool[p].push_back(key);
      end

    start_time = $realtime;
    $display("FIGURE workload_from_ns %0d", longint'(start_time));
    rate_case("random keys on all four ports", 4'hF, 1, slowest);
    figure_rate = slowest;

    key = pick_two_bin_key(first_blocks);
    for (int p = 0; p < PORTS; p++) begin
      key_pool[p].delete();
      key_pool[p].push_back(key);
    end
    rate_case("one key repeated on port 0", 4'h1, 1, rate);
    if (rate < figure_rate)
      figure_rate = rate;
    rate_case("one key repeated on all four ports", 4'hF, 1, rate);
    if (rate < figure_rate)
      figure_rate = rate;
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    $display("FIGURE port_lookups_per_kcycle %0d", figure_rate);
  endtask

  task automatic rate_keys(string name, logic [127:0] keys [PORTS], int ports_mask, int floor, output int slowest,
                          input logic [6:0] bin_set, input int window = 2000);
    for (int p = 0; p < PORTS; p++)
      if (current.candidates(keys[p]) != bin_set)
        fail($sformatf("rate case %s: key of port %0d has candidate bins %b", name, p, current.candidates(keys[p])));
    for (int p = 0; p < PORTS; p++) begin
      key_pool[p].delete();
      key_pool[p].push_back(keys[p]);
    end
    rate_case(name, ports_mask, 0, slowest, window);
    if (slowest < floor)
      fail($sformatf("rate %s: %0d lookups per kcycle, below %0d", name, slowest, floor));
  endtask

  task automatic test_shared_slice();
    logic [127:0] key;
    logic [127:0] keys [PORTS];
    int rate;
    int first;
    int second;

    // one key whose two bins share a sub-bank of slice 3, on one port and then on all four
    key = loader.key_on_subbank(7'b0101000, 2);
    void'(loader.add_route(key, 16 * 6 + 7, 16'h6600));
    void'(loader.add_route(key, 16 * 4 + 2, 16'h6601));
    sync_tables();
    keys = '{key, key, key, key};
    rate_keys("bins 3 and 5 on one sub-bank, one key on port 0", keys, 4'h1, 500, rate, 7'b0101000);
    rate_keys("bins 3 and 5 on one sub-bank, one key on all four ports", keys, 4'hF, 500, rate, 7'b0101000);

    // each port its own key on one sub-bank with other rows: one read per cycle shared by four ports
    loader.rows_used.delete();
    for (int p = 0; p < PORTS; p++) begin
      keys[p] = loader.key_on_subbank(7'b0010000, 1);
      void'(loader.add_route(keys[p], 16 * 5 + 1 + p, 16'(16'h7700 + p)));
    end
    sync_tables();
    rate_keys("own key per port, bin 4 on one sub-bank", keys, 4'hF, 245, rate, 7'b0010000);
    loader.rows_used.delete();
    for (int p = 0; p < PORTS; p++) begin
      keys[p] = loader.key_on_subbank(7'b1001000, 3);
      void'(loader.add_route(keys[p], 16 * 7 + 1 + p, 16'(16'h7800 + p)));
    end
    sync_tables();
    rate_keys("own key per port, bins 3 and 6 on one sub-bank", keys, 4'hF, 122, rate, 7'b1001000);

    // every sub-bank: four ports with their own keys share its reads fairly
    for (int b = 0; b < 16; b++) begin
      loader.rows_used.delete();
      for (int p = 0; p < PORTS; p++)
        keys[p] = loader.key_on_subbank(7'(1 << (b / 4)), b % 4);
      sync_tables();
      rate_keys($sformatf("own key per port, bin %0d on sub-bank %0d", b / 4, b % 4), keys, 4'hF, 245, rate,
                7'(1 << (b / 4)), 400);
    end

    // every sub-bank: one key with two bins on it, on all four ports, one read for each row
    write_owner_map(32'h24E4);
    for (int b = 0; b < 16; b++) begin
      first = b < 12 ? b / 4 : 3;
      second = b < 12 ? b / 4 + 4 : 5;
      if (b == 12)
        write_owner_map(32'h3FE4);
      loader.rows_used.delete();
      key = loader.key_on_subbank(7'((1 << first) | (1 << second)), b % 4);
      sync_tables();
      keys = '{key, key, key, key};
      rate_keys($sformatf("one key, bins %0d and %0d on sub-bank %0d of slice %0d", first, second, b % 4, b / 4), keys,
                4'hF, 495, rate, 7'((1 << first) | (1 << second)), 400);
    end

    // every port probes two bins of slice 3 with rows spread by the later blocks
    for (int p = 0; p < PORTS; p++) begin
      first = 3 + p % 4;
      second = 3 + (p + 1 + p / 2) % 4;
      keys[p] = loader.fresh_key_with(7'((1 << first) | (1 << second)));
      key_pool[p].delete();
      for (int i = 0; i < 6; i++)
        void'(loader.add_route(loader.key_in('{prefix: keys[p], length: 16, next_hop: 0}),
                               16 * (second + 1) + 1 + $urandom_range(15), 16'($urandom)));
    end
    sync_tables();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 200; i++) begin
        key = loader.key_in('{prefix: keys[p], length: 16, next_hop: 0});
        if (i % 4 == 0)
          key = loader.key_in(loader.routes[$urandom_range(loader.routes.size() - 1)]);
        if (current.candidate_count(key) == 2 && (current.candidates(key) & 7'b0000111) == 0)
          key_pool[p].push_back(key);
      end
    rate_case("random keys, two bins of slice 3, all four ports", 4'hF, 0, rate);
    $display("FIGURE shared_slice_lookups_per_kcycle %0d", rate);
  endtask

  // the worked hash values of the specification
  function automatic void check_model();
    logic [6:0][31:0] hashes;
    hashes = key_hashes('0);
    if (hashes[0] != 32'hB4117970 || hashes[6] != 32'h70132991)
      fail($sformatf("model hashes of the zero key %h and %h, expected b4117970 and 70132991", hashes[0], hashes[6]));
  endfunction

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s stopped at %0.1f us, cycle %0d", test_name, $realtime / 1000.0, cycle);
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d accepted, %0d answered, %0d outstanding, %0d queued, valid %0d ready %0d rsp_valid %0d",
               p, accepted_count[p], answered_count[p], expected[p].size(), source[p].size() + generate_left[p],
               drove_valid[p], saw_ready[p], saw_rsp_valid[p]);
    $display("ring: %0d requests, node busy %0d, %0d frames queued", ring_next_id, node_busy, ring_tx.size());
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    ring_period_ns = 10.008;
    drive_ns = period_ns * 0.2;
    ring_sample_ns = 1.0;
    ring_drive_ns = 0.5;
    watchdog_us = 150.0;
    void'($urandom(seed));

    current = new();
    future = new();
    shadow = new();
    loader = new(shadow);
    // every variable is set here, because a gate-level run starts the bench from random values
    errors = 0;
    pending = 0;
    reset_epoch = 0;
    cycle = 0;
    rst_high_edges = 0;
    rst_low_edges = 0;
    core_release_request = 0;
    reset_fall_time = 0;
    ready_rise_time = 0;
    lookups_in_flight = 0;
    idle_ready_check = 0;
    outputs_defined = 0;
    enable_pending = 0;
    ring_cycle = 0;
    ring_high_edges = 0;
    ring_low_edges = 0;
    ring_release_request = 0;
    ring_background_percent = 0;
    ring_next_id = 0;
    node_busy = 0;
    node_id = -1;
    node_request = '0;
    node_edge = 0;
    node_time = 0;
    node_late_reported = 0;
    last_response_edge = -10;
    ring_outputs_defined = 0;
    ring_deadline = 8;
    ring_slow_accesses = 0;
    staged = '0;
    staged_known = '0;
    command_register = '0;
    random_command_fields = 0;
    ring_node_id = 6'($urandom_range(62, 1));
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    scan_in = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_slot.valid = 0;
    ring_slot.data = '0;
    ring_slot.id = -1;
    req_valid = '0;
    req_key = '0;
    req_tag = '0;
    rsp_ready = '0;
    drove_valid = '0;
    drove_rsp_ready = '0;
    saw_ready = '0;
    saw_rsp_valid = '0;
    saw_rsp_tag = '0;
    saw_rsp_hit = '0;
    saw_rsp_length = '0;
    saw_rsp_next_hop = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_disabled[p] = 0;
      strict_ready[p] = 0;
      ready_low_run[p] = 0;
      response_credit[p] = -1;
      generate_left[p] = 0;
      valid_percent[p] = 100;
      rsp_ready_percent[p] = 100;
      accepted_count[p] = 0;
      answered_count[p] = 0;
      last_accept_cycle[p] = 0;
      first_accept_edge[p] = -1;
      last_latency[p] = 0;
    end
    check_model();

    clk = 0;
    ring_clk = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 + 0.011 * (seed % 97));
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns node %0d", test_name, seed, period_ns, ring_period_ns,
             ring_node_id);
    power_on();
    case (test_name)
      "random": test_random();
      "boundaries": test_boundaries();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "ternary_update": test_ternary_update();
      "remap": test_remap();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "latency": test_latency();
      "workload": test_workload();
      "shared_slice": test_shared_slice();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_generators();
    drain();
    wait_ring_idle();
    repeat (3) @(ring_event);
    if (node_busy)
      fail("ring access still outstanding at the end");
    $display("%0d lookups answered, %0d ring requests, %0d cycles; %0d ring accesses above eight ring cycles",
             answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3], ring_next_id, cycle,
             ring_slow_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
