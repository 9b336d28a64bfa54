// Unit testbench of the ring: one top node and four engine nodes in ring order.
`timescale 1ps/1ps

module ring_tb;
  import dedup_pkg::*;

  localparam int CORE_HALF = 339;
  localparam int RING_HALF = 2500;
  localparam int RING_PERIOD = 2 * RING_HALF;
  localparam longint WINDOW = 16 * RING_PERIOD;
  localparam longint SLACK = 3 * 2 * CORE_HALF;
  localparam int DEPTH = 1024;
  localparam int COUNTERS = 14;
  localparam int LOG_CYCLES = 1 << 20;

  localparam int KIND_NONE = 0;
  localparam int KIND_EXACT = 1;
  localparam int KIND_COUNTER = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;

  int unsigned seed;
  int errors = 0;
  int unsigned rng_state;
  int ring_phase;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = seed * 32'h9E37_79B9 + 32'h1234_5679;
    ring_phase = int'(rnd() % RING_PERIOD);
    $display("ring_tb: seed %0d, ring clock phase %0d ps", seed, ring_phase);
    fork
      forever #(CORE_HALF) core_clk = ~core_clk;
      begin
        repeat (ring_phase) #1;
        forever #(RING_HALF) ring_clk = ~ring_clk;
      end
    join
  end

  // ring under test
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic [4:0] hop_valid;
  logic [4:0][7:0] hop_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  logic       top_ready;
  logic       ingress_enable;
  logic       count_job = 1'b0;
  logic       count_desc = 1'b0;

  logic [3:0]       eng_ready;
  logic [3:0][31:0] eng_seed;
  logic [3:0][31:0] eng_mask;
  logic [3:0]       count_chunk = '0;
  logic [3:0]       count_hit = '0;
  logic [3:0][3:0]  count_bytes = '0;

  logic [4:0] link_needs;
  logic [4:0] link_busy;
  logic       top_cfg_req;
  logic       top_snap_req;

  top_ring_node u_top (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (hop_valid[0]),
    .ring_out_data  (hop_data[0]),
    .cfg_ready      (top_ready),
    .ingress_enable (ingress_enable),
    .count_job      (count_job),
    .count_desc     (count_desc)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    engine_ring_node u_node (
      .ring_clk       (ring_clk),
      .ring_rst       (ring_rst),
      .core_clk       (core_clk),
      .core_rst       (core_rst),
      .engine_id      (2'(e)),
      .ring_in_valid  (hop_valid[e]),
      .ring_in_data   (hop_data[e]),
      .ring_out_valid (hop_valid[e+1]),
      .ring_out_data  (hop_data[e+1]),
      .cfg_ready      (eng_ready[e]),
      .cfg_seed       (eng_seed[e]),
      .cfg_mask       (eng_mask[e]),
      .count_chunk    (count_chunk[e]),
      .count_hit      (count_hit[e]),
      .count_bytes    (count_bytes[e])
    );

    assign link_needs[e+1] = u_node.u_config_link.needs_config;
    assign link_busy[e+1]  = u_node.u_config_link.req | u_node.u_config_link.ack
                           | u_node.u_config_link.ack_sync | u_node.u_config_link.pending;
  end

  // Held copies must not move while the other side may be taking them.
  task automatic held_check(string name, logic [95:0] held, logic [95:0] last, logic taking);
    if (taking && held !== last) begin
      errors++;
      $error("%s: held copy changed while it was being taken", name);
    end
  endtask

  for (genvar e = 0; e < 4; e++) begin : g_held
    logic [63:0] config_last;
    logic        config_taking;
    logic [95:0] snapshot_last;
    logic        snapshot_taking;

    always @(posedge core_clk) begin
      held_check("engine configuration", 96'(g_engine[e].u_node.u_config_link.held_value), 96'(config_last),
                 config_taking);
      config_taking <= g_engine[e].u_node.u_config_link.req_sync;
      config_last <= g_engine[e].u_node.u_config_link.held_value;
    end

    always @(posedge ring_clk) begin
      held_check("engine snapshot", g_engine[e].u_node.u_snapshot_link.held_value, snapshot_last,
                 snapshot_taking);
      snapshot_taking <= g_engine[e].u_node.u_snapshot_link.ack_sync;
      snapshot_last <= g_engine[e].u_node.u_snapshot_link.held_value;
    end
  end

  logic        top_config_last;
  logic        top_config_taking;
  logic [63:0] top_snapshot_last;
  logic        top_snapshot_taking;

  always @(posedge core_clk) begin
    held_check("top configuration", 96'(u_top.u_config_link.held_value), 96'(top_config_last), top_config_taking);
    top_config_taking <= u_top.u_config_link.req_sync;
    top_config_last <= u_top.u_config_link.held_value;
  end

  always @(posedge ring_clk) begin
    held_check("top snapshot", 96'(u_top.u_snapshot_link.held_value), 96'(top_snapshot_last), top_snapshot_taking);
    top_snapshot_taking <= u_top.u_snapshot_link.ack_sync;
    top_snapshot_last <= u_top.u_snapshot_link.held_value;
  end

  assign link_needs[0] = u_top.u_config_link.needs_config;
  assign link_busy[0]  = u_top.u_config_link.req | u_top.u_config_link.ack
                       | u_top.u_config_link.ack_sync | u_top.u_config_link.pending;
  assign top_cfg_req   = u_top.u_config_link.req;
  assign top_snap_req  = u_top.u_snapshot_link.req;

  assign ring_out_valid = hop_valid[4];
  assign ring_out_data  = hop_data[4];

  // ring cycle log
  int ring_cycle = 0;
  logic [8:0] out_log [LOG_CYCLES];
  longint edge_time [LOG_CYCLES];
  int ring_reset_end = -1000;
  int ring_reset_first = -1000;
  int ring_reset_last = -1000;
  logic ring_rst_seen = 1'b0;
  bit started = 1'b0;

  always @(posedge ring_clk) begin
    out_log[ring_cycle % LOG_CYCLES] = {ring_out_valid, ring_out_data};
    edge_time[ring_cycle % LOG_CYCLES] = $time;
    if (ring_rst_seen && ring_out_valid !== 1'b0) begin
      errors++;
      $error("ring_out_valid is %b in the cycle after a ring reset cycle", ring_out_valid);
    end
    if (started && $isunknown({ring_out_valid, ring_out_valid ? ring_out_data : 8'h00})) begin
      errors++;
      $error("unknown value on the ring output");
    end
    if (ring_rst_seen && !ring_rst) begin
      ring_reset_end = ring_cycle;
    end
    if (ring_rst && !ring_rst_seen) begin
      ring_reset_first = ring_cycle;
    end
    if (ring_rst) begin
      ring_reset_last = ring_cycle;
    end
    ring_rst_seen = ring_rst;
    ring_cycle = ring_cycle + 1;
  end

  // core events and counter history
  logic [31:0] model_count [COUNTERS];
  logic [31:0] hist_value [COUNTERS][DEPTH];
  longint      hist_first [COUNTERS][DEPTH];
  longint      hist_last  [COUNTERS][DEPTH];
  int          hist_head  [COUNTERS];
  bit          traffic = 1'b1;
  logic        core_rst_seen = 1'b1;
  bit          ingress_hold = 1'b0;

  function automatic void record(int c, logic [31:0] v);
    int latest;
    latest = (hist_head[c] + DEPTH - 1) % DEPTH;
    if (hist_value[c][latest] === v) begin
      hist_last[c][latest] = $time;
    end else begin
      hist_value[c][hist_head[c]] = v;
      hist_first[c][hist_head[c]] = $time;
      hist_last[c][hist_head[c]] = $time;
      hist_head[c] = (hist_head[c] + 1) % DEPTH;
    end
  endfunction

  function automatic logic [31:0] event_of(int c);
    if (c == 12) return 32'(count_job);
    if (c == 13) return 32'(count_desc);
    case (c % 3)
      0: return 32'(count_chunk[c / 3]);
      1: return 32'(count_hit[c / 3]);
      default: return 32'(count_bytes[c / 3]);
    endcase
  endfunction

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      model_count[c] = '0;
      hist_head[c] = 1;
      for (int i = 0; i < DEPTH; i++) begin
        hist_value[c][i] = 32'hxxxx_xxxx;
        hist_first[c][i] = 0;
        hist_last[c][i] = -1;
      end
      hist_value[c][0] = '0;
      hist_last[c][0] = 0;
    end
  end

  // The ring keeps the last copy taken before a core reset until the first
  // handshake after it, so the age of a value does not grow while the core
  // is in reset.
  longint core_reset_start = 0;
  always @(posedge core_clk) begin
    if (core_rst && !core_rst_seen) begin
      core_reset_start = $time;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (core_rst) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (hist_last[c][i] + WINDOW >= core_reset_start) begin
            hist_last[c][i] = $time;
          end
        end
        model_count[c] = '0;
      end else begin
        model_count[c] = model_count[c] + event_of(c);
      end
      record(c, model_count[c]);
    end
    core_rst_seen <= core_rst;

    if (ingress_hold && ingress_enable !== 1'b0) begin
      errors++;
      $error("ingress_enable is %b after a core reset before software enabled it", ingress_enable);
    end
    if (core_rst) begin
      ingress_hold = 1'b1;
    end
    if (started && $isunknown({top_ready, eng_ready, ingress_enable})) begin
      errors++;
      $error("unknown core-domain ready or enable");
    end

    if (traffic) begin
      count_job <= (rnd() % 8) == 0;
      count_desc <= (rnd() % 4) == 0;
      for (int e = 0; e < 4; e++) begin
        count_chunk[e] <= (rnd() % 4) == 0;
        count_hit[e] <= (rnd() % 8) == 0;
        count_bytes[e] <= 4'(rnd() % 9);
      end
    end else begin
      count_job <= 1'b0;
      count_desc <= 1'b0;
      count_chunk <= '0;
      count_hit <= '0;
      count_bytes <= '0;
    end
  end

  function automatic bit counter_ok(int c, logic [31:0] v, longint t);
    for (int i = 0; i < DEPTH; i++) begin
      if (hist_value[c][i] === v && hist_first[c][i] <= t && hist_last[c][i] + SLACK >= t - WINDOW) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // register model of the ring domain
  logic [3:0][31:0] reg_seed;
  logic [3:0][31:0] reg_mask;
  logic             reg_control;

  function automatic void model_defaults();
    for (int e = 0; e < 4; e++) begin
      reg_seed[e] = SEED_DEFAULT;
      reg_mask[e] = MASK_DEFAULT;
    end
    reg_control = 1'b0;
  endfunction

  // packet checker
  typedef struct packed {
    int          c0;
    int          len;
    logic [5:0][7:0] bytes;
    int          kind;
    logic [31:0] value;
    logic [31:0] mask;
    int          counter;
  } packet_t;

  packet_t pending_packets [$];
  int packets_checked = 0;
  int counter_reads = 0;

  task automatic check_packet(packet_t p);
    logic [1:0] op;
    bit served;
    bit read;
    int position;
    logic [31:0] data;
    logic [7:0] expected;
    logic [8:0] seen;

    op = p.bytes[0][7:6];
    position = int'(p.bytes[0][2:0]);
    served = (op == RING_OP_READ || op == RING_OP_WRITE) && !p.bytes[0][5] && position <= 4;
    read = served && op == RING_OP_READ;
    data = '0;
    for (int i = 0; i < p.len; i++) begin
      seen = out_log[(p.c0 + 5 + i) % LOG_CYCLES];
      if (i >= 2) begin
        data[8*(i-2) +: 8] = seen[7:0];
      end
      expected = p.bytes[i];
      if (i == 0 && served) begin
        expected = expected | 8'h20;
      end
      if (!seen[8]) begin
        errors++;
        $error("packet at cycle %0d: byte %0d missing on the ring output", p.c0, i);
      end else if (!(read && i >= 2) && seen[7:0] !== expected) begin
        errors++;
        $error("packet at cycle %0d: byte %0d is %h, expected %h", p.c0, i, seen[7:0], expected);
      end
    end
    if (p.len < 6 && out_log[(p.c0 + 5 + p.len) % LOG_CYCLES][8] !== 1'b0) begin
      errors++;
      $error("packet at cycle %0d: valid not low after the aborted packet", p.c0);
    end
    if (read && p.len == 6) begin
      if (p.kind == KIND_EXACT && (data & p.mask) !== (p.value & p.mask)) begin
        errors++;
        $error("read node %0d address %h: %h, expected %h (mask %h)", position, p.bytes[1], data, p.value, p.mask);
      end
      if (p.kind == KIND_COUNTER) begin
        counter_reads++;
        if (!(data == 32'h0 && p.c0 - ring_reset_end < 16)
            && !counter_ok(p.counter, data, edge_time[(p.c0 + 2 + position) % LOG_CYCLES])) begin
          errors++;
          $error("counter %0d read %h at cycle %0d is no value of the last 16 ring cycles", p.counter, data, p.c0);
        end
      end
    end
    packets_checked++;
  endtask

  always @(negedge ring_clk) begin
    while (pending_packets.size() > 0 && pending_packets[0].c0 + 10 < ring_cycle) begin
      packet_t p;
      p = pending_packets.pop_front();
      if (!cut_by_reset_range(p.c0)) begin
        check_packet(p);
      end
    end
  end

  // A packet is not checked if a ring reset came while it passed.
  function automatic bit cut_by_reset_range(int c0);
    return ring_reset_first <= c0 + 10 && ring_reset_last >= c0;
  endfunction

  // ring driver
  function automatic logic [31:0] register_value(int node, logic [7:0] address, output int kind,
                                                 output logic [31:0] mask, output int counter);
    kind = KIND_EXACT;
    mask = '1;
    counter = 0;
    if (node == 0) begin
      case (address)
        TOP_REG_ID: return TOP_ID_VALUE;
        TOP_REG_STATUS: return 32'h1;
        TOP_REG_CONTROL: return {31'd0, reg_control};
        TOP_REG_JOBS: begin kind = KIND_COUNTER; counter = 12; return '0; end
        TOP_REG_DESCRIPTORS: begin kind = KIND_COUNTER; counter = 13; return '0; end
        default: return '0;
      endcase
    end
    case (address)
      ENG_REG_ID: return ENG_ID_VALUE | 32'(node - 1);
      ENG_REG_STATUS: return 32'h0000_0801;
      ENG_REG_SEED: return reg_seed[node-1];
      ENG_REG_MASK: return reg_mask[node-1];
      ENG_REG_CHUNKS: begin kind = KIND_COUNTER; counter = (node - 1) * 3; return '0; end
      ENG_REG_HITS: begin kind = KIND_COUNTER; counter = (node - 1) * 3 + 1; return '0; end
      ENG_REG_BYTES: begin kind = KIND_COUNTER; counter = (node - 1) * 3 + 2; return '0; end
      default: return '0;
    endcase
  endfunction

  // Sends one packet starting in the next ring cycle, len below 6 aborts
  // it. The model takes a complete write at once, because a packet behind
  // it reaches the node after the write has taken effect.
  task automatic send(logic [7:0] header, logic [7:0] address, logic [31:0] data, int len,
                      bit loose, output int c0);
    packet_t p;
    logic [1:0] op;
    int node;
    int kind;
    logic [31:0] mask;
    int counter;
    logic [31:0] value;

    op = header[7:6];
    node = int'(header[2:0]);
    p.c0 = ring_cycle;
    p.len = len;
    p.bytes = {data, address, header};
    p.kind = KIND_NONE;
    p.value = '0;
    p.mask = '0;
    p.counter = 0;
    c0 = p.c0;
    if (op == RING_OP_READ && !header[5] && node <= 4) begin
      value = register_value(node, address, kind, mask, counter);
      if (loose && (node == 0 ? address <= TOP_REG_CONTROL : address == ENG_REG_STATUS)) begin
        mask = node == 0 ? (address == TOP_REG_ID ? '1 : 32'h0) : 32'hFFFF_FFFE;
      end
      p.kind = kind;
      p.value = value;
      p.mask = mask;
      p.counter = counter;
    end
    if (op == RING_OP_WRITE && !header[5] && node <= 4 && len == 6) begin
      if (node == 0 && address == TOP_REG_CONTROL) begin
        reg_control = data[0];
      end else if (node != 0 && address == ENG_REG_SEED) begin
        reg_seed[node-1] = data;
      end else if (node != 0 && address == ENG_REG_MASK) begin
        reg_mask[node-1] = data;
      end
    end
    for (int i = 0; i < len; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = p.bytes[i];
      @(negedge ring_clk);
    end
    pending_packets.push_back(p);
  endtask

  task automatic idle(int cycles);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic write_reg(int node, logic [7:0] address, logic [31:0] data);
    int c0;
    send({RING_OP_WRITE, 3'b000, 3'(node)}, address, data, 6, 1'b0, c0);
  endtask

  task automatic read_reg(int node, logic [7:0] address, bit loose);
    int c0;
    send({RING_OP_READ, 3'b000, 3'(node)}, address, 32'(rnd()), 6, loose, c0);
  endtask

  // Reads back a register and waits for the answer.
  task automatic fetch(int node, logic [7:0] address, output logic [31:0] value);
    int c0;
    send({RING_OP_READ, 3'b000, 3'(node)}, address, 32'h0, 6, 1'b1, c0);
    idle(1);
    while (ring_cycle <= c0 + 10) @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      value[8*i +: 8] = out_log[(c0 + 7 + i) % LOG_CYCLES][7:0];
    end
  endtask

  // Software enables the ingress once the core has its configuration.
  task automatic enable_ingress();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      fetch(0, TOP_REG_STATUS, status);
      tries++;
    end while (status[0] !== 1'b1 && tries < 50);
    if (status[0] !== 1'b1) begin
      errors++;
      $error("STATUS.core_ready of the top stays low");
    end
    ingress_hold = 1'b0;
    write_reg(0, TOP_REG_CONTROL, 32'h1);
    idle(1);
  endtask

  // resets
  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst = 1'b1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst = 1'b0;
  endtask

  // Ring reset that also tells whether a delivery could be under way when
  // it began, in which case the core may hold either register set.
  bit delivery_open;
  task automatic ring_reset_tracked(int cycles);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst = 1'b1;
    delivery_open = delivery_open || link_needs != 0 || link_busy != 0;
    model_defaults();
    repeat (cycles) @(negedge ring_clk);
    ring_rst = 1'b0;
  endtask

  // end of scenario checks
  logic [3:0][31:0] pre_seed;
  logic [3:0][31:0] pre_mask;
  logic             pre_control;
  int scenarios = 0;

  task automatic save_pre();
    pre_seed = reg_seed;
    pre_mask = reg_mask;
    pre_control = reg_control;
    delivery_open = 1'b0;
  endtask

  task automatic read_all(bit unmapped);
    for (int node = 0; node < 5; node++) begin
      int last;
      last = node == 0 ? 4 : 8;
      for (int a = 0; a <= last; a++) begin
        read_reg(node, 8'(a), 1'b0);
      end
      if (unmapped) begin
        read_reg(node, 8'h09, 1'b0);
        read_reg(node, 8'(32'h10 + rnd() % 32'hF0), 1'b0);
        read_reg(node, 8'hFF, 1'b0);
      end
    end
    idle(12);
  endtask

  // In mode 0 the core must hold the ring registers. In mode 1 a ring reset
  // came alone, so the core keeps the set from before. Mode 2 takes either.
  task automatic settle(int mode, bit full, string name);
    logic [31:0] status;
    if (mode == 1 && delivery_open) begin
      mode = 2;
    end
    idle(40);
    for (int node = 0; node < 5; node++) begin
      fetch(node, node == 0 ? TOP_REG_STATUS : ENG_REG_STATUS, status);
      if (status[0] !== 1'b1) begin
        errors++;
        $error("%s: node %0d STATUS.core_ready is 0 after settling", name, node);
      end
    end
    if (top_ready !== 1'b1 || eng_ready !== 4'hF) begin
      errors++;
      $error("%s: cfg_ready top %b engines %b", name, top_ready, eng_ready);
    end
    for (int e = 0; e < 4; e++) begin
      bit now_match;
      bit pre_match;
      now_match = eng_seed[e] === reg_seed[e] && eng_mask[e] === reg_mask[e];
      pre_match = eng_seed[e] === pre_seed[e] && eng_mask[e] === pre_mask[e];
      if (!(mode == 0 ? now_match : mode == 1 ? pre_match : now_match || pre_match)) begin
        errors++;
        $error("%s: engine %0d core seed %h mask %h, ring %h %h, before %h %h (mode %0d)", name, e,
               eng_seed[e], eng_mask[e], reg_seed[e], reg_mask[e], pre_seed[e], pre_mask[e], mode);
      end
    end
    if (!(mode == 1 ? ingress_enable === pre_control : ingress_enable === reg_control)
        && !(mode == 2 && ingress_enable === pre_control)) begin
      errors++;
      $error("%s: core ingress_enable %b, CONTROL %b (mode %0d)", name, ingress_enable, reg_control, mode);
    end
    if (full) begin
      read_all(1'b1);
    end else begin
      for (int node = 0; node < 5; node++) begin
        read_reg(node, node == 0 ? TOP_REG_CONTROL : ENG_REG_SEED, 1'b0);
        read_reg(node, node == 0 ? TOP_REG_JOBS : ENG_REG_BYTES, 1'b0);
      end
      idle(12);
    end
    scenarios++;
  endtask

  // Software writes every register again, as after a ring reset.
  task automatic rewrite_all(string name);
    for (int e = 0; e < 4; e++) begin
      write_reg(e + 1, ENG_REG_SEED, rnd());
      write_reg(e + 1, ENG_REG_MASK, rnd());
    end
    idle(1);
    enable_ingress();
    save_pre();
    settle(0, 1'b0, name);
  endtask

  task automatic first_access(int kind);
    case (kind % 3)
      0: read_reg(1 + int'(rnd() % 4), ENG_REG_ID, 1'b0);
      1: write_reg(1 + int'(rnd() % 4), ENG_REG_SEED, rnd());
      default: read_reg(1 + int'(rnd() % 4), ENG_REG_BYTES, 1'b0);
    endcase
    idle(1);
  endtask

  // scenarios
  task automatic basic_access();
    int c0;
    // every register, written and read back
    for (int e = 0; e < 4; e++) begin
      write_reg(e + 1, ENG_REG_SEED, rnd());
      write_reg(e + 1, ENG_REG_MASK, rnd());
    end
    enable_ingress();
    save_pre();
    read_all(1'b1);

    // read-only and unmapped writes are ignored
    for (int node = 0; node < 5; node++) begin
      write_reg(node, 8'h00, rnd());
      write_reg(node, 8'h01, rnd());
      write_reg(node, node == 0 ? 8'h03 : 8'h04, rnd());
      write_reg(node, 8'h07, rnd());
      write_reg(node, 8'h08, rnd());
      write_reg(node, 8'h55, rnd());
    end
    idle(2);
    read_all(1'b1);

    // packets for no node, other opcodes and served packets pass untouched
    for (int i = 0; i < 20; i++) begin
      send({RING_OP_WRITE, 3'b000, 3'(5 + i % 3)}, ENG_REG_SEED, rnd(), 6, 1'b0, c0);
      send({RING_OP_READ, 3'b000, 3'(5 + i % 3)}, ENG_REG_SEED, rnd(), 6, 1'b0, c0);
      send({2'b00, 3'b000, 3'(i % 5)}, ENG_REG_SEED, rnd(), 6, 1'b0, c0);
      send({2'b11, 3'b000, 3'(i % 5)}, ENG_REG_MASK, rnd(), 6, 1'b0, c0);
      send({RING_OP_WRITE, 3'b100, 3'(1 + i % 4)}, ENG_REG_SEED, rnd(), 6, 1'b0, c0);
      send({RING_OP_READ, 3'b100, 3'(i % 5)}, 8'h00, rnd(), 6, 1'b0, c0);
    end
    idle(3);

    // aborted packets never write
    for (int i = 0; i < 40; i++) begin
      int len;
      len = 1 + i % 5;
      send({RING_OP_WRITE, 3'b000, 3'(1 + i % 4)}, (i % 2) != 0 ? ENG_REG_SEED : ENG_REG_MASK, rnd(), len,
           1'b0, c0);
      idle(1 + int'(rnd() % 3));
      send({RING_OP_READ, 3'b000, 3'(i % 5)}, 8'(rnd() % 9), rnd(), len, 1'b0, c0);
      idle(1);
      if (i % 8 == 0) begin
        send({RING_OP_WRITE, 3'b000, 3'd0}, TOP_REG_CONTROL, 32'h0, len, 1'b0, c0);
        idle(1);
      end
    end
    idle(2);
    read_all(1'b0);

    // back-to-back packets, mixed
    for (int i = 0; i < 200; i++) begin
      int node;
      node = int'(rnd() % 5);
      case (rnd() % 4)
        0: if (node != 0) write_reg(node, (rnd() % 2) != 0 ? ENG_REG_SEED : ENG_REG_MASK, rnd());
           else read_reg(0, TOP_REG_ID, 1'b0);
        1: read_reg(node, 8'(rnd() % 10), 1'b0);
        2: read_reg(node, node == 0 ? 8'(3 + rnd() % 2) : 8'(4 + rnd() % 3), 1'b0);
        default: send({2'(rnd()), 1'b0, 2'b00, 3'(rnd())}, 8'(rnd()), rnd(), 6, 1'b0, c0);
      endcase
    end
    idle(2);
    settle(0, 1'b1, "back-to-back");
  endtask

  // a core reset starting at each offset of a configuration handshake
  bit reset_done;
  task automatic core_reset_in_config(int offset);
    int engine;
    engine = offset % 4;
    save_pre();
    reset_done = 1'b0;
    fork
      begin
        write_reg(0, TOP_REG_CONTROL, 32'h1);
        write_reg(engine + 1, ENG_REG_SEED, rnd());
        read_reg(engine + 1, ENG_REG_SEED, 1'b1);
        idle(1);
        wait (reset_done);
        @(negedge ring_clk);
        first_access(offset);
      end
      begin
        @(posedge top_cfg_req);
        repeat (offset) @(negedge core_clk);
        pulse_core_reset(16);
        reset_done = 1'b1;
      end
    join
    reg_control = 1'b0;
    settle(0, 1'b0, "core reset in a configuration handshake");
    enable_ingress();
  endtask

  // a core reset starting at each offset after an engine write
  task automatic core_reset_after_write(int offset);
    int engine;
    engine = offset % 4;
    save_pre();
    fork
      begin
        write_reg(engine + 1, ENG_REG_MASK, rnd());
        idle(1);
      end
      begin
        repeat (offset) @(negedge core_clk);
        pulse_core_reset(16 + int'(rnd() % 4));
        @(negedge ring_clk);
      end
    join
    idle(1);
    first_access(offset);
    reg_control = 1'b0;
    settle(0, 1'b0, "core reset after a write");
    enable_ingress();
  endtask

  // a core reset starting at each offset of a snapshot handshake
  task automatic core_reset_in_snapshot(int offset);
    save_pre();
    @(posedge top_snap_req);
    fork
      begin
        repeat (offset) @(negedge core_clk);
        pulse_core_reset(16);
      end
      begin
        @(negedge ring_clk);
        for (int i = 0; i < 8; i++) begin
          read_reg(int'(rnd() % 5), 8'h04, 1'b0);
          read_reg(int'(rnd() % 5), 8'h03, 1'b1);
        end
      end
    join
    idle(1);
    @(negedge ring_clk);
    first_access(offset);
    reg_control = 1'b0;
    settle(0, 1'b0, "core reset in a snapshot handshake");
    enable_ingress();
  endtask

  // core reset ending at an offset from the start of a ring reset
  task automatic overlapped_resets(int offset, int ring_cycles, int core_cycles);
    save_pre();
    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(negedge core_clk);
        end
        ring_reset_tracked(ring_cycles);
        first_access(offset);
      end
      begin
        if (offset > 0) begin
          repeat (offset) @(negedge core_clk);
        end
        pulse_core_reset(core_cycles);
      end
    join
    reg_control = 1'b0;
    settle(2, 1'b0, "overlapped resets");
    rewrite_all("rewrite after overlapped resets");
  endtask

  initial begin
    model_defaults();
    repeat (3) @(negedge ring_clk);
    started = 1'b1;
    fork
      pulse_core_reset(40);
      pulse_ring_reset(10);
    join
    idle(2);
    save_pre();
    settle(0, 1'b1, "power-on");

    basic_access();

    // core reset alone, minimum and longer
    for (int i = 0; i < 6; i++) begin
      save_pre();
      pulse_core_reset(i == 0 ? 16 : 16 + int'(rnd() % 200));
      @(negedge ring_clk);
      first_access(i);
      reg_control = 1'b0;
      settle(0, 1'b1, "core reset alone");
      enable_ingress();
    end

    // ring reset alone, minimum and longer
    for (int i = 0; i < 6; i++) begin
      save_pre();
      idle(20);
      ring_reset_tracked(i == 0 ? 8 : 8 + int'(rnd() % 30));
      first_access(i % 2 == 0 ? 0 : 2);
      settle(1, 1'b1, "ring reset alone");
      rewrite_all("rewrite after a ring reset");
    end

    // both together
    for (int i = 0; i < 4; i++) begin
      save_pre();
      fork
        pulse_core_reset(16);
        ring_reset_tracked(8);
      join
      first_access(i);
      reg_control = 1'b0;
      settle(2, 1'b1, "both resets");
      rewrite_all("rewrite after both resets");
    end

    for (int offset = 0; offset < 64; offset++) begin
      core_reset_in_config(offset);
    end
    for (int offset = 0; offset < 120; offset += 2) begin
      core_reset_after_write(offset);
    end
    for (int offset = 0; offset < 60; offset++) begin
      core_reset_in_snapshot(offset);
    end

    // core reset ending before, inside and after a minimum ring reset;
    // the ring reset starts offset core cycles after the core reset when
    // offset is positive
    for (int offset = -90; offset < 100; offset += 3) begin
      overlapped_resets(offset, 8, 16);
    end

    // core reset wholly inside a ring reset, and a ring reset inside a core reset
    for (int i = 0; i < 6; i++) begin
      overlapped_resets(20 + int'(rnd() % 100), 30, 16);
      overlapped_resets(-(20 + int'(rnd() % 100)), 8, 220);
    end

    // ring reset cutting a packet
    save_pre();
    fork
      begin
        write_reg(1 + int'(rnd() % 4), ENG_REG_SEED, rnd());
        idle(1);
      end
      begin
        repeat (rnd() % 5) @(negedge ring_clk);
        ring_reset_tracked(8);
      end
    join
    settle(2, 1'b1, "ring reset inside a packet");
    rewrite_all("rewrite after a cut packet");

    $display("ring_tb: %0d scenarios, %0d packets checked, %0d counter reads, %0d errors",
             scenarios, packets_checked, counter_reads, errors);
    if (errors != 0) begin
      $fatal(1, "ring_tb failed");
    end
    $display("ring_tb: PASS");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "ring_tb: time-out");
  end

endmodule
