`timescale 1ns/1ps
module vam_tb;

  import vam_model_pkg::*;
  import vam_agents_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_OPEN = 12'h010;
  localparam bit [11:0] REG_BUFFER = 12'h014;
  localparam bit [11:0] REG_PENDING = 12'h018;
  localparam bit [11:0] REG_CLOSE = 12'h01C;
  localparam bit [11:0] REG_COUNT_SEG = 12'h020;
  localparam bit [11:0] REG_COUNT_DAT = 12'h024;
  localparam bit [11:0] REG_HOSTS = 12'h028;
  localparam bit [11:0] REG_RELOCS = 12'h02C;
  localparam bit [11:0] REG_HITS = 12'h030;
  localparam bit [11:0] REG_MISSES = 12'h034;
  localparam bit [11:0] REG_WBACKS = 12'h038;
  localparam bit [11:0] REG_SENSOR = 12'h03C;

  localparam int STATUS_INIT = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_FLUSH_DONE = 2;
  localparam int STATUS_QUEUED = 3;
  localparam int STATUS_OUTSTANDING = 4;
  localparam int STATUS_COUNT_ERROR = 5;
  localparam int STATUS_OPEN = 6;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int RELEASE_LIMIT = 65535;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ports

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic host_valid;
  logic host_ready;
  logic [39:0] host_cmd;
  logic rel_valid;
  logic rel_ready;
  logic [31:0] rel_lba;
  logic [25:0] rel_old;
  logic [25:0] rel_new;
  logic [7:0] rel_tag;
  logic seg_valid;
  logic seg_ready;
  logic [11:0] seg_id;
  logic cpl_valid;
  logic cpl_ready;
  logic [1:0] cpl_kind;
  logic [7:0] cpl_tag;
  logic [25:0] cpl_loc;
  logic vic_valid;
  logic vic_ready;
  logic [11:0] vic_seg;
  logic [14:0] vic_count;
  logic sns_valid;
  logic sns_mode;
  logic [11:0] sns_data;

  logic miss_valid;
  logic miss_ready;
  logic miss_kind;
  logic [31:0] miss_lba;
  logic [25:0] miss_old;
  logic [25:0] miss_new;
  logic [7:0] miss_tag;
  logic wb_valid;
  logic wb_ready;
  logic [31:0] wb_lba;
  logic [25:0] wb_loc;
  logic rls_valid;
  logic rls_ready;
  logic [1:0] rls_kind;
  logic [7:0] rls_tag;
  logic [25:0] rls_old;
  logic [25:0] rls_new;

  logic bus_in_valid;
  logic [287:0] bus_in_data;
  logic bus_out_valid;
  logic [287:0] bus_out_data;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  vam dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_cmd(host_cmd),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_lba(rel_lba),
    .rel_old(rel_old),
    .rel_new(rel_new),
    .rel_tag(rel_tag),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_id(seg_id),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_kind(cpl_kind),
    .cpl_tag(cpl_tag),
    .cpl_loc(cpl_loc),
    .vic_valid(vic_valid),
    .vic_ready(vic_ready),
    .vic_seg(vic_seg),
    .vic_count(vic_count),
    .sns_valid(sns_valid),
    .sns_mode(sns_mode),
    .sns_data(sns_data),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_kind(miss_kind),
    .miss_lba(miss_lba),
    .miss_old(miss_old),
    .miss_new(miss_new),
    .miss_tag(miss_tag),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_lba(wb_lba),
    .wb_loc(wb_loc),
    .rls_valid(rls_valid),
    .rls_ready(rls_ready),
    .rls_kind(rls_kind),
    .rls_tag(rls_tag),
    .rls_old(rls_old),
    .rls_new(rls_new),
    .bus_in_valid(bus_in_valid),
    .bus_in_data(bus_in_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_data(bus_out_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  string test_name;
  bit trace;
  int seed;
  real period_ns;
  real half_period_ns;

  vam_reference reference;
  paging_model paging;
  source_agent host;
  source_agent relocation;
  segment_supply supply;
  ready_pattern completion_pattern;
  ready_pattern victim_pattern;
  ready_pattern bus_pattern;
  axi_master axi;

  // traffic generation
  typedef enum {HOST_OFF, HOST_UNIFORM, HOST_POOL} host_mode_t;
  host_mode_t host_mode;
  bit [31:0] lba_pool[$];
  bit [31:0] known_lbas[$];
  int repeat_percent;
  int relocation_percent;
  int stale_percent;
  int wild_percent;
  bit [7:0] host_tag_next;
  bit [31:0] last_host_lba;
  int gc_segment;
  int gc_page;
  int gc_abandoned[$];
  int destination_page;

  // reset tracking
  int core_reset_remaining;
  int axi_reset_remaining;
  bit core_low_previous;
  bit axi_low_previous;
  bit reset_seen;
  longint core_reset_start;
  longint core_reset_release;
  bit closed_before_reset [SEGMENTS];
  int lost_open_segment;

  // acceptance limits known to software
  longint intake_closed_at;
  longint flush_closed_at;
  bit [31:0] ctrl_shadow;

  // ready snapshots
  bit snapshot_valid;
  bit [3:0] core_ready_snapshot;
  bit axi_snapshot_valid;
  bit [2:0] axi_ready_snapshot;

  // axi responses through a reset
  bit axi_response_ready_in_reset;
  bit [1:0] axi_responses_at_reset;

  // stability of block outputs
  bit cpl_hold;
  bit [35:0] cpl_held;
  bit vic_hold;
  bit [26:0] vic_held;
  bit miss_hold;
  bit [92:0] miss_held;
  bit wb_hold;
  bit [57:0] wb_held;
  bit bvalid_hold;
  bit [1:0] bresp_held;
  bit rvalid_hold;
  bit [33:0] rdata_held;

  // axi busy tracking
  bit axi_write_address_busy;
  bit axi_write_data_busy;
  bit axi_read_busy;

  // bus checker
  bit bus_previous_valid;
  bit [287:0] bus_last_data;
  bit bus_have_data;
  longint bus_beats;
  bit bus_burst;

  // sensor
  bit sensor_enabled;
  bit sensor_quiet;
  longint sensor_last_pulse;
  longint sensor_pulses;
  bit [12:0] sensor_last_reading;
  bit sensor_have_reading;

  // statistics
  longint host_accepts;
  longint relocation_accepts;
  longint writebacks_seen;
  longint misses_seen;
  longint releases_seen;
  longint host_latency_max;
  bit latency_tracking;
  longint relocation_hit_latency_max;
  longint relocation_release_latency_max;
  bit relocation_latency_tracking;
  longint release_edge [256];
  longint accept_edges[$];
  bit record_accepts;
  longint victims_taken;
  int victims[$];
  longint last_victim_cycle;
  longint victim_interval_max;
  bit victim_interval_tracking;
  bit victims_exact;
  longint victims_exact_from;
  longint starved_cycles;
  bit starve_tracking;
  bit census_valid;
  bit census_exempt [SEGMENTS];
  longint sensor_check_after;
  bit bus_script[$];
  bit gc_running;
  longint transfer_cycles_max;
  int watched_segment;
  longint watched_releases[$];

  // south transfers of directed cases, with what the map-paging block held at each lookup or relocate
  typedef struct {
    south_kind_t kind;
    bit [31:0] lba;
    location_t location;
    bit mapped;
    location_t found;
    longint cycle;
  } south_transfer_t;
  south_transfer_t south_log[$];
  bit south_logging;

  // clock and per-edge work

  initial begin
    clk = 0;
    axi_clk = 0;
  end

  function automatic void setup();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    half_period_ns = period_ns / 2.0;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    reference = new();
    paging = new();
    host = new();
    relocation = new();
    supply = new();
    completion_pattern = new();
    victim_pattern = new();
    bus_pattern = new();
    bus_pattern.set_random(40);
    axi = new();

    host_mode = HOST_OFF;
    repeat_percent = 0;
    relocation_percent = 0;
    stale_percent = 20;
    wild_percent = 5;
    host_tag_next = 0;
    last_host_lba = 0;
    gc_segment = -1;
    gc_page = 0;
    destination_page = 0;

    core_reset_remaining = CORE_RESET_CYCLES;
    axi_reset_remaining = AXI_RESET_CYCLES;
    core_low_previous = 0;
    axi_low_previous = 0;
    reset_seen = 0;
    core_reset_start = 0;
    core_reset_release = 0;
    lost_open_segment = -1;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      closed_before_reset[segment] = 0;
    end
    intake_closed_at = 0;
    flush_closed_at = NEVER;
    ctrl_shadow = 0;
    snapshot_valid = 0;
    core_ready_snapshot = 0;
    axi_snapshot_valid = 0;
    axi_ready_snapshot = 0;
    axi_response_ready_in_reset = 0;
    axi_responses_at_reset = 0;
    cpl_hold = 0;
    cpl_held = 0;
    vic_hold = 0;
    vic_held = 0;
    miss_hold = 0;
    miss_held = 0;
    wb_hold = 0;
    wb_held = 0;
    bvalid_hold = 0;
    bresp_held = 0;
    rvalid_hold = 0;
    rdata_held = 0;
    axi_write_address_busy = 0;
    axi_write_data_busy = 0;
    axi_read_busy = 0;
    bus_previous_valid = 0;
    bus_last_data = 0;
    bus_have_data = 0;
    bus_beats = 0;
    bus_burst = 0;
    sensor_enabled = 0;
    sensor_quiet = 0;
    sensor_last_pulse = 0;
    sensor_pulses = 0;
    sensor_last_reading = 0;
    sensor_have_reading = 0;
    host_accepts = 0;
    relocation_accepts = 0;
    writebacks_seen = 0;
    misses_seen = 0;
    releases_seen = 0;
    host_latency_max = 0;
    latency_tracking = 0;
    relocation_hit_latency_max = 0;
    relocation_release_latency_max = 0;
    relocation_latency_tracking = 0;
    for (int i = 0; i < 256; i++) begin
      release_edge[i] = 0;
    end
    record_accepts = 0;
    victims_taken = 0;
    last_victim_cycle = 0;
    victim_interval_max = 0;
    victim_interval_tracking = 0;
    victims_exact = 0;
    victims_exact_from = 0;
    starved_cycles = 0;
    starve_tracking = 0;
    census_valid = 1;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      census_exempt[segment] = 0;
    end
    sensor_check_after = 0;
    gc_running = 0;
    transfer_cycles_max = 0;
    watched_segment = -1;
    south_logging = 0;
    cycle = 0;
    failed = 0;

    vam_sensor_pkg::temperature_code = 12'h000;
    vam_sensor_pkg::droop_code = 12'h000;

    rst_n = 0;
    axi_rst_n = 0;
    host_valid = 0;
    host_cmd = 0;
    rel_valid = 0;
    rel_lba = 0;
    rel_old = 0;
    rel_new = 0;
    rel_tag = 0;
    seg_valid = 0;
    seg_id = 0;
    cpl_ready = 0;
    vic_ready = 0;
    miss_ready = 0;
    wb_ready = 0;
    rls_valid = 0;
    rls_kind = 0;
    rls_tag = 0;
    rls_old = 0;
    rls_new = 0;
    bus_in_valid = 0;
    bus_in_data = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
  endfunction

  // stimulus moves on the falling edge of clk, half a period away from every sampling edge
  task automatic run_clocks();
    forever begin
      #(half_period_ns);
      sample_edge();
      clk = 1;
      axi_clk = !axi_clk;
      #(half_period_ns);
      clk = 0;
      take_ready_snapshot();
      drive_inputs();
    end
  endtask

  function automatic void take_ready_snapshot();
    core_ready_snapshot = {host_ready, rel_ready, seg_ready, rls_ready};
    snapshot_valid = 1;
    if (!axi_clk) begin
      axi_ready_snapshot = {axi_awready, axi_wready, axi_arready};
      axi_snapshot_valid = 1;
    end
  endfunction

  // traffic generation

  function automatic bit [31:0] next_host_lba();
    bit [31:0] lba;
    if (repeat_percent > 0 && chance(repeat_percent)) begin
      return last_host_lba;
    end
    if (host_mode == HOST_POOL && lba_pool.size() > 0) begin
      lba = lba_pool[random_range(0, lba_pool.size() - 1)];
    end else begin
      lba = $urandom;
    end
    return lba;
  endfunction

  function automatic void push_host(bit [31:0] lba);
    host.push({88'b0, host_tag_next, lba});
    host_tag_next++;
    last_host_lba = lba;
  endfunction

  function automatic void push_relocation(bit [31:0] lba, location_t old_location, location_t new_location,
                                          bit [7:0] tag);
    relocation.push({36'b0, tag, new_location, old_location, lba});
  endfunction

  function automatic location_t next_gc_location();
    location_t location;
    if (gc_segment < 0) begin
      gc_segment = supply.take_fresh();
      gc_page = 0;
    end
    location = location_for(gc_segment, gc_page);
    if (gc_page == PAGES - 1) begin
      gc_segment = -1;
    end else begin
      gc_page++;
    end
    return location;
  endfunction

  function automatic void generate_relocation();
    bit [31:0] lba;
    location_t old_location;
    if (known_lbas.size() == 0) begin
      return;
    end
    lba = known_lbas[random_range(0, known_lbas.size() - 1)];
    if (chance(wild_percent) || !reference.map.exists(lba)) begin
      old_location = location_for(random_range(1, 15), random_range(0, PAGES - 1));
    end else if (chance(stale_percent) && reference.earlier.exists(lba)) begin
      old_location = reference.earlier[lba];
    end else begin
      old_location = reference.map[lba];
    end
    push_relocation(lba, old_location, next_gc_location(), 8'($urandom));
  endfunction

  function automatic void generate_traffic();
    if (host_mode != HOST_OFF && host.items.size() < 2) begin
      push_host(next_host_lba());
    end
    if (relocation_percent > 0 && relocation.items.size() < 2 && chance(relocation_percent)) begin
      generate_relocation();
    end
  endfunction

  // inputs

  function automatic bit [287:0] random_beat();
    bit [287:0] beat;
    for (int i = 0; i < 9; i++) begin
      beat[i * 32 +: 32] = $urandom;
    end
    return beat;
  endfunction

  function automatic void drive_inputs();
    bit axi_edge_next;
    axi_edge_next = !axi_clk;

    if (core_reset_remaining > 0) begin
      rst_n = 0;
      core_reset_remaining--;
    end else begin
      rst_n = 1;
    end

    generate_traffic();

    host.drive();
    host_valid = host.valid;
    host_cmd = host.payload[39:0];

    relocation.drive();
    rel_valid = relocation.valid;
    rel_lba = relocation.payload[31:0];
    rel_old = relocation.payload[57:32];
    rel_new = relocation.payload[83:58];
    rel_tag = relocation.payload[91:84];

    supply.drive();
    seg_valid = supply.valid;
    seg_id = supply.segment[11:0];

    // no output is taken before the first reset has acted
    cpl_ready = completion_pattern.next() && reset_seen;
    vic_ready = victim_pattern.next() && reset_seen;
    miss_ready = paging.miss_pattern.next() && reset_seen;
    wb_ready = paging.writeback_pattern.next() && reset_seen;

    if (rst_n && !core_low_previous) begin
      paging.drive();
    end
    rls_valid = paging.rls_valid;
    rls_kind = paging.rls_current.kind;
    rls_tag = paging.rls_current.tag;
    rls_old = paging.rls_current.old_location;
    rls_new = paging.rls_current.new_location;

    if (bus_script.size() > 0 ? bus_script.pop_front() : (bus_burst || bus_pattern.next())) begin
      bus_in_valid = 1;
      bus_in_data = random_beat();
    end else begin
      bus_in_valid = 0;
      if (chance(50)) begin
        bus_in_data = random_beat();
      end
    end

    if (axi_edge_next) begin
      if (axi_reset_remaining > 0) begin
        axi_rst_n = 0;
        axi_reset_remaining--;
      end else begin
        axi_rst_n = 1;
      end
      axi.drive(!axi_rst_n || axi_low_previous);
      axi_awvalid = axi.awvalid;
      axi_awaddr = axi.awaddr;
      axi_wvalid = axi.wvalid;
      axi_wdata = axi.wdata;
      axi_wstrb = axi.wstrb;
      axi_bready = axi.bready;
      axi_arvalid = axi.arvalid;
      axi_araddr = axi.araddr;
      axi_rready = axi.rready;
      if (axi_response_ready_in_reset && axi_low_previous) begin
        axi_bready = 1;
        axi_rready = 1;
      end
    end
  endfunction

  // sampling

  function automatic bit acceptance_closed();
    return cycle >= intake_closed_at || cycle >= flush_closed_at;
  endfunction

  function automatic void check_readies(bit core_guard);
    bit [3:0] readies;
    readies = {host_ready, rel_ready, seg_ready, rls_ready};
    if (snapshot_valid && reset_seen && readies !== core_ready_snapshot) begin
      fail($sformatf("a ready changed between clock edges: host/rel/seg/rls %b then %b", core_ready_snapshot,
                     readies));
    end
    if (core_guard && readies != 0) begin
      fail($sformatf("ready high while the core is in reset: host/rel/seg/rls %b", readies));
    end
    if (reset_seen && host_ready && rel_ready) begin
      fail("host_ready and rel_ready high in the same cycle");
    end
  endfunction

  function automatic void check_stable_outputs(bit core_guard);
    if (!reset_seen || core_guard) begin
      cpl_hold = 0;
      vic_hold = 0;
      miss_hold = 0;
      wb_hold = 0;
      return;
    end
    if (cpl_hold && (!cpl_valid || {cpl_kind, cpl_tag, cpl_loc} != cpl_held)) begin
      fail("cpl_valid fell or its payload changed before the transfer");
    end
    if (vic_hold && (!vic_valid || {vic_seg, vic_count} != vic_held)) begin
      fail("vic_valid fell or its payload changed before the transfer");
    end
    if (miss_hold && (!miss_valid || {miss_kind, miss_lba, miss_old, miss_new, miss_tag} != miss_held)) begin
      fail("miss_valid fell or its payload changed before the transfer");
    end
    if (wb_hold && (!wb_valid || {wb_lba, wb_loc} != wb_held)) begin
      fail("wb_valid fell or its payload changed before the transfer");
    end
    cpl_hold = cpl_valid && !cpl_ready;
    cpl_held = {cpl_kind, cpl_tag, cpl_loc};
    vic_hold = vic_valid && !vic_ready;
    vic_held = {vic_seg, vic_count};
    miss_hold = miss_valid && !miss_ready;
    miss_held = {miss_kind, miss_lba, miss_old, miss_new, miss_tag};
    wb_hold = wb_valid && !wb_ready;
    wb_held = {wb_lba, wb_loc};
  endfunction

  function automatic void sample_intake(bit core_low);
    bit [7:0] tag;
    bit [31:0] lba;
    int held_before;

    held_before = reference.allocator.held();

    if (starve_tracking && host_valid && !host_ready && !reference.allocator.available() && !acceptance_closed()) begin
      starved_cycles++;
    end

    if (host.sample(host_ready)) begin
      tag = host_cmd[39:32];
      lba = host_cmd[31:0];
      if (acceptance_closed()) begin
        fail($sformatf("host write (lba %h) accepted while intake is disabled or a flush is pending", lba));
      end
      if (!reference.allocator.available()) begin
        fail($sformatf("host write (lba %h) accepted with no segment open or buffered", lba));
      end
      if (!reference.map.exists(lba)) begin
        known_lbas.push_back(lba);
      end
      void'(reference.accept_host(tag, lba, cycle));
      host_accepts++;
      if (record_accepts) begin
        accept_edges.push_back(cycle);
      end
    end

    if (relocation.sample(rel_ready)) begin
      if (acceptance_closed()) begin
        fail($sformatf("relocation (lba %h) accepted while intake is disabled or a flush is pending", rel_lba));
      end
      if (reference.relocations_open >= RELOCATION_LIMIT) begin
        fail($sformatf("relocation accepted with %0d relocations not completed", reference.relocations_open));
      end
      void'(reference.accept_relocation(rel_lba, rel_old, rel_new, rel_tag, cycle));
      relocation_accepts++;
    end

    if (supply.sample(seg_ready)) begin
      if (held_before >= 3) begin
        fail($sformatf("segment %0d accepted while an open and two buffered segments are held", seg_id));
      end
      if (reference.count[seg_id] != 0 || reference.closed[seg_id]) begin
        fail($sformatf("bench supplied segment %0d with count %0d closed %0d", seg_id, reference.count[seg_id],
                       reference.closed[seg_id]));
      end
      if (!core_low) begin
        reference.allocator.supply(int'(seg_id));
        reference.touched[seg_id] = 1;
      end
    end
  endfunction

  function automatic int find_relocation_completion(bit [7:0] tag, location_t location);
    foreach (reference.relocation_completions[i]) begin
      if (reference.relocation_completions[i].tag == tag && reference.relocation_completions[i].location == location) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void sample_completion();
    host_completion_t expected;
    relocation_completion_t relocation_expected;
    int index;
    longint latency;
    if (!reset_seen || !(cpl_valid && cpl_ready)) begin
      return;
    end
    case (cpl_kind)
      2'd0: begin
        if (reference.host_completions.size() == 0) begin
          fail($sformatf("host completion (tag %h loc %h) with no host write waiting", cpl_tag, cpl_loc));
        end
        expected = reference.host_completions.pop_front();
        if (cpl_tag != expected.tag || cpl_loc != expected.location) begin
          fail($sformatf("host completion tag %h loc %h, expected tag %h loc %h (lba %h)", cpl_tag, cpl_loc,
                         expected.tag, expected.location, expected.lba));
        end
        latency = cycle - expected.cycle;
        if (latency_tracking && latency > host_latency_max) begin
          host_latency_max = latency;
        end
      end
      2'd1, 2'd2: begin
        index = find_relocation_completion(cpl_tag, cpl_loc);
        if (index < 0) begin
          fail($sformatf("relocation completion (kind %0d tag %h loc %h) matches no accepted relocation", cpl_kind,
                         cpl_tag, cpl_loc));
        end
        relocation_expected = reference.relocation_completions[index];
        if (cpl_kind != relocation_expected.kind) begin
          fail($sformatf("relocation tag %h to %h completed with kind %0d, expected %0d", cpl_tag, cpl_loc, cpl_kind,
                         relocation_expected.kind));
        end
        reference.relocation_completions.delete(index);
        reference.relocations_open--;
        if (relocation_latency_tracking) begin
          if (relocation_expected.decided_in_bank) begin
            latency = cycle - relocation_expected.cycle;
            if (latency > relocation_hit_latency_max) begin
              relocation_hit_latency_max = latency;
            end
          end else begin
            latency = cycle - release_edge[cpl_tag];
            if (latency > relocation_release_latency_max) begin
              relocation_release_latency_max = latency;
            end
          end
        end
      end
      default: begin
        fail($sformatf("completion kind %0d", cpl_kind));
      end
    endcase
  endfunction

  function automatic void sample_victim();
    int segment;
    if (victim_interval_tracking && (reference.closed_total == 0 || !vic_ready)) begin
      last_victim_cycle = cycle;
    end
    if (!reset_seen || !(vic_valid && vic_ready)) begin
      return;
    end
    segment = int'(vic_seg);
    if (!reference.closed[segment]) begin
      fail($sformatf("victim %0d offered while its closed flag is clear", segment));
    end
    if (int'(vic_count) > PAGES || int'(vic_count) < reference.count[segment]) begin
      fail($sformatf("victim %0d offered with count %0d, below its count %0d", segment, vic_count,
                     reference.count[segment]));
    end
    if (victims_exact && victims_taken >= victims_exact_from) begin
      if (segment != reference.least_closed() || int'(vic_count) != reference.count[segment]) begin
        fail($sformatf("victim %0d count %0d, expected segment %0d count %0d", segment, vic_count,
                       reference.least_closed(), reference.count[reference.least_closed()]));
      end
    end
    reference.take_victim(segment);
    victims.push_back(segment);
    victims_taken++;
    if (victim_interval_tracking && cycle - last_victim_cycle > victim_interval_max) begin
      victim_interval_max = cycle - last_victim_cycle;
    end
    last_victim_cycle = cycle;
  endfunction

  function automatic int find_south(bit [31:0] lba);
    foreach (reference.south_requests[i]) begin
      if (reference.south_requests[i].lba == lba) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void log_south(south_kind_t kind, bit [31:0] lba, location_t location, bit mapped,
                                     location_t found);
    south_transfer_t entry;
    if (!south_logging) begin
      return;
    end
    entry = '{kind: kind, lba: lba, location: location, mapped: mapped, found: found, cycle: cycle};
    south_log.push_back(entry);
  endfunction

  function automatic void sample_south();
    int index;
    south_request_t expected;
    location_t location;
    bit mapped;

    if (reset_seen && miss_valid && wb_valid && miss_lba == wb_lba) begin
      fail($sformatf("miss and writeback requests of lba %h offered in the same cycle", miss_lba));
    end

    // the oldest request of an lba that the cache has made is the only one that may be offered
    if (reset_seen && rst_n && !core_low_previous) begin
      if (miss_valid) begin
        index = find_south(miss_lba);
        if (index >= 0 && reference.south_requests[index].kind == SOUTH_WRITEBACK) begin
          fail($sformatf("%s of lba %h offered while its older writeback of loc %h waits", miss_kind ? "relocate" : "lookup",
                         miss_lba, reference.south_requests[index].new_location));
        end
      end
      if (wb_valid) begin
        index = find_south(wb_lba);
        if (index >= 0 && reference.south_requests[index].kind != SOUTH_WRITEBACK) begin
          fail($sformatf("writeback of lba %h offered while its older %s waits", wb_lba,
                         reference.south_requests[index].kind.name()));
        end
      end
    end

    if (reset_seen && miss_valid && miss_ready) begin
      if (paging.outstanding() - int'(paging.rls_valid && rls_ready) >= RELEASE_LIMIT) begin
        fail($sformatf("miss request kind %0d lba %h transferred with %0d releases outstanding, the most that PENDING holds",
                       miss_kind, miss_lba, RELEASE_LIMIT));
      end
      index = find_south(miss_lba);
      if (index < 0) begin
        fail($sformatf("miss request kind %0d lba %h tag %h expected by no update", miss_kind, miss_lba, miss_tag));
      end
      expected = reference.south_requests[index];
      if (miss_kind == 1'b0) begin
        if (expected.kind != SOUTH_LOOKUP || miss_new != expected.new_location || miss_tag != expected.tag ||
            miss_old != 0) begin
          fail($sformatf("lookup lba %h new %h tag %h old %h, expected %s new %h tag %h", miss_lba, miss_new, miss_tag,
                         miss_old, expected.kind.name(), expected.new_location, expected.tag));
        end
        mapped = paging.dram.lookup(miss_lba, location);
        if (mapped != expected.previous_valid || (mapped && location != expected.previous)) begin
          fail($sformatf("lookup of lba %h finds %0d:%h in the map-paging block, expected %0d:%h", miss_lba, mapped,
                         location, expected.previous_valid, expected.previous));
        end
      end else begin
        if (expected.kind != SOUTH_RELOCATE || miss_old != expected.old_location ||
            miss_new != expected.new_location || miss_tag != expected.tag) begin
          fail($sformatf("relocate request lba %h old %h new %h tag %h, expected %s old %h new %h tag %h", miss_lba,
                         miss_old, miss_new, miss_tag, expected.kind.name(), expected.old_location,
                         expected.new_location, expected.tag));
        end
        mapped = paging.dram.lookup(miss_lba, location);
        if ((mapped && location == miss_old) != expected.commit) begin
          fail($sformatf("relocate request of lba %h finds %0d:%h in the map-paging block, expected outcome %0d",
                         miss_lba, mapped, location, expected.commit));
        end
      end
      reference.south_requests.delete(index);
      paging.accept_miss(miss_kind, miss_lba, miss_old, miss_new, miss_tag);
      misses_seen++;
      log_south(miss_kind ? SOUTH_RELOCATE : SOUTH_LOOKUP, miss_lba, miss_new, mapped, location);
    end

    if (reset_seen && wb_valid && wb_ready) begin
      index = find_south(wb_lba);
      if (index < 0) begin
        fail($sformatf("writeback lba %h loc %h expected by no eviction or flush", wb_lba, wb_loc));
      end
      expected = reference.south_requests[index];
      if (expected.kind != SOUTH_WRITEBACK || wb_loc != expected.new_location) begin
        fail($sformatf("writeback lba %h loc %h, expected %s of loc %h first", wb_lba, wb_loc, expected.kind.name(),
                       expected.new_location));
      end
      reference.south_requests.delete(index);
      paging.accept_writeback(wb_lba, wb_loc);
      writebacks_seen++;
      log_south(SOUTH_WRITEBACK, wb_lba, wb_loc, 0, 0);
    end

    if (paging.sample(rls_ready)) begin
      release_edge[paging.rls_current.tag] = cycle;
      releases_seen++;
      if (paging.rls_current.kind == RLS_MAPPED && segment_of(paging.rls_current.old_location) == watched_segment) begin
        watched_releases.push_back(cycle);
      end
    end
  endfunction

  function automatic void sample_bus();
    if (cycle >= 2) begin
      if (bus_out_valid !== bus_previous_valid) begin
        fail($sformatf("bus_out_valid %b, bus_in_valid one cycle earlier %b", bus_out_valid, bus_previous_valid));
      end
      if (bus_have_data && bus_out_data !== bus_last_data) begin
        fail("bus_out_data differs from the last beat with valid high");
      end
    end
    bus_previous_valid = bus_in_valid;
    if (bus_in_valid) begin
      bus_last_data = bus_in_data;
      bus_have_data = 1;
      bus_beats++;
    end
  endfunction

  function automatic void sample_sensor();
    bit [11:0] code;
    if (!reset_seen || core_low_previous || !rst_n) begin
      return;
    end
    if (trace && (sns_valid || {sns_mode, sns_data} !== sensor_last_reading)) begin
      $display("sensor %0d: valid %b mode %b data %h", cycle, sns_valid, sns_mode, sns_data);
    end
    if (sensor_quiet && sns_valid) begin
      fail("sns_valid high after a core reset before a reading was started");
    end
    if (sns_valid) begin
      code = sns_mode ? vam_sensor_pkg::droop_code : vam_sensor_pkg::temperature_code;
      if (cycle >= sensor_check_after && sns_data !== code) begin
        fail($sformatf("sensor reading %h in mode %0d, the sensor gives %h", sns_data, sns_mode, code));
      end
      if (sensor_enabled && sensor_pulses > 0 && cycle - sensor_last_pulse != 16) begin
        fail($sformatf("sensor readings %0d cycles apart", cycle - sensor_last_pulse));
      end
      sensor_last_pulse = cycle;
      sensor_pulses++;
      sensor_last_reading = {sns_mode, sns_data};
      sensor_have_reading = 1;
    end else if (sensor_have_reading && {sns_mode, sns_data} !== sensor_last_reading) begin
      fail("sns_data or sns_mode changed between readings");
    end
  endfunction

  function automatic void sample_axi(bit axi_guard);
    bit b_transfer;
    bit r_transfer;
    bit [2:0] readies;

    readies = {axi_awready, axi_wready, axi_arready};
    if (axi_snapshot_valid && reset_seen && readies !== axi_ready_snapshot) begin
      fail($sformatf("an axi ready changed between axi_clk edges: aw/w/ar %b then %b", axi_ready_snapshot, readies));
    end
    if (axi_guard && readies != 0) begin
      fail($sformatf("axi ready high while the axi side is in reset: aw/w/ar %b", readies));
    end

    if (reset_seen && !axi_guard) begin
      if (bvalid_hold && (!axi_bvalid || axi_bresp != bresp_held)) begin
        fail("axi_bvalid fell or bresp changed before the transfer");
      end
      if (rvalid_hold && (!axi_rvalid || {axi_rresp, axi_rdata} != rdata_held)) begin
        fail("axi_rvalid fell or the read data changed before the transfer");
      end
    end
    bvalid_hold = axi_bvalid && !axi_bready;
    bresp_held = axi_bresp;
    rvalid_hold = axi_rvalid && !axi_rready;
    rdata_held = {axi_rresp, axi_rdata};

    b_transfer = axi_bvalid && axi_bready;
    r_transfer = axi_rvalid && axi_rready;
    if (reset_seen && axi_guard && (b_transfer || r_transfer)) begin
      fail($sformatf("axi response transferred in an axi reset: bvalid/bready %b%b rvalid/rready %b%b", axi_bvalid,
                     axi_bready, axi_rvalid, axi_rready));
    end
    if (trace) begin
      $display("axi %0d: aw %b%b %h w %b%b %h b %b%b %0d ar %b%b %h r %b%b %0d %h rst %b", cycle, axi_awvalid, axi_awready,
               axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready,
               axi_araddr, axi_rvalid, axi_rready, axi_rresp, axi_rdata, axi_rst_n);
    end

    if (axi_write_address_busy && axi_awready && !b_transfer) begin
      fail("axi_awready high while a write waits for its response");
    end
    if (axi_write_data_busy && axi_wready && !b_transfer) begin
      fail("axi_wready high while a write waits for its response");
    end
    if (axi_read_busy && axi_arready && !r_transfer) begin
      fail("axi_arready high while a read waits for its response");
    end

    if (axi_bvalid && axi.write_current != null && axi.write_current.response_offered_cycle == 0) begin
      axi.write_current.response_offered_cycle = cycle;
    end
    if (b_transfer) begin
      if (axi.write_current == null || !axi.address_sent || !axi.data_sent) begin
        fail("write response with no write in flight");
      end
      if (axi_bresp != OKAY && axi_bresp != SLVERR) begin
        fail($sformatf("write response %0d", axi_bresp));
      end
      axi.write_current.response = axi_bresp;
      axi.write_current.response_cycle = cycle;
      axi.write_current.done = 1;
      axi.write_current = null;
      axi_write_address_busy = 0;
      axi_write_data_busy = 0;
    end
    if (r_transfer) begin
      if (axi.read_current == null || !axi.read_sent) begin
        fail("read response with no read in flight");
      end
      if (axi_rresp != OKAY && axi_rresp != SLVERR) begin
        fail($sformatf("read response %0d", axi_rresp));
      end
      axi.read_current.response = axi_rresp;
      axi.read_current.read_data = axi_rdata;
      axi.read_current.response_cycle = cycle;
      axi.read_current.done = 1;
      axi.read_current = null;
      axi_read_busy = 0;
    end

    if (axi_awvalid && axi_awready) begin
      axi.awvalid = 0;
      axi.address_sent = 1;
      axi_write_address_busy = 1;
    end
    if (axi_wvalid && axi_wready) begin
      axi.wvalid = 0;
      axi.data_sent = 1;
      axi_write_data_busy = 1;
      if (axi.write_current != null) begin
        axi.write_current.data_cycle = cycle;
      end
    end
    if (axi_arvalid && axi_arready) begin
      axi.arvalid = 0;
      axi.read_sent = 1;
      axi_read_busy = 1;
    end
  endfunction

  function automatic void core_reset_released();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      closed_before_reset[segment] = reference.closed[segment];
    end
    lost_open_segment = reference.allocator.available() ? reference.allocator.segments[0] : -1;
    if (lost_open_segment >= 0 && reference.allocator.next_page == 0) begin
      lost_open_segment = -1;
    end

    // the map-paging block holds the map that survives the reset
    reference.core_reset();
    reference.map = paging.dram.map;
    paging.reset();
    relocation.clear();
    if (gc_segment >= 0) begin
      gc_abandoned.push_back(gc_segment);
    end
    gc_segment = -1;
    intake_closed_at = cycle;
    flush_closed_at = NEVER;
    ctrl_shadow = 0;
    sensor_enabled = 0;
    sensor_quiet = 1;
    sensor_have_reading = 0;
    sensor_pulses = 0;
    writebacks_seen = 0;
    misses_seen = 0;
    releases_seen = 0;
    core_reset_release = cycle;
  endfunction

  function automatic void sample_edge();
    bit axi_edge;
    bit core_low;
    bit core_guard;
    bit axi_low;
    bit axi_guard;

    cycle++;
    axi_edge = !axi_clk;
    core_low = !rst_n;
    core_guard = core_low_previous;

    check_readies(core_guard);

    if (core_low_previous && !core_low) begin
      if (reset_seen && (cpl_valid || vic_valid || miss_valid || wb_valid || sns_valid)) begin
        fail($sformatf("valid high at the end of a core reset: cpl/vic/miss/wb/sns %b%b%b%b%b", cpl_valid, vic_valid,
                       miss_valid, wb_valid, sns_valid));
      end
    end

    check_stable_outputs(core_guard);
    sample_intake(core_low);
    sample_completion();
    sample_victim();
    sample_south();
    sample_bus();
    sample_sensor();

    if (reset_seen && axi_low_previous && (axi_bvalid || axi_rvalid)) begin
      fail($sformatf("axi response valid high after an axi_clk edge that sampled axi_rst_n low: bvalid %b rvalid %b",
                     axi_bvalid, axi_rvalid));
    end

    if (axi_edge) begin
      axi_low = !axi_rst_n;
      axi_guard = axi_low_previous;
      if (axi_low && !axi_low_previous) begin
        axi_responses_at_reset = {axi_bvalid, axi_rvalid};
      end
      sample_axi(axi_guard);
      if (axi_low_previous && !axi_low) begin
        if (axi_bvalid || axi_rvalid) begin
          fail("axi response valid high at the end of an axi reset");
        end
        axi.reset();
        axi_write_address_busy = 0;
        axi_write_data_busy = 0;
        axi_read_busy = 0;
        bvalid_hold = 0;
        rvalid_hold = 0;
      end
      axi_low_previous = axi_low;
    end

    if (core_low && !core_low_previous) begin
      if (trace) begin
        $display("core reset sampled low at %0d", cycle);
      end
      core_reset_start = cycle;
      paging.reset();
      sensor_enabled = 0;
      sensor_have_reading = 0;
    end
    if (core_low_previous && !core_low) begin
      core_reset_released();
      reset_seen = 1;
      sensor_last_reading = {sns_mode, sns_data};
      sensor_have_reading = 1;
    end
    core_low_previous = core_low;
  endfunction

  // register access

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_access(axi_operation operation);
    axi.submit(operation);
    while (!operation.done) begin
      @(posedge clk);
    end
  endtask

  task automatic axi_write_raw(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                               output bit lost);
    axi_operation operation;
    operation = new(1, address, data, strobe);
    axi_access(operation);
    response = operation.response;
    lost = operation.lost;
  endtask

  task automatic axi_read_raw(bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit lost);
    axi_operation operation;
    operation = new(0, address, 0, 0);
    axi_access(operation);
    data = operation.read_data;
    response = operation.response;
    lost = operation.lost;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    bit lost;
    axi_write_raw(address, data, 4'hF, response, lost);
    if (lost || response != OKAY) begin
      fail($sformatf("write of %h to register %h: response %0d lost %0d", data, address, response, lost));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit lost;
    axi_read_raw(address, data, response, lost);
    if (lost || response != OKAY) begin
      fail($sformatf("read of register %h: response %0d lost %0d", address, response, lost));
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic set_ctrl(bit [31:0] value);
    if (value[1]) begin
      sensor_quiet = 0;
    end
    if (value[0]) begin
      intake_closed_at = NEVER;
    end
    write_register(REG_CTRL, value);
    ctrl_shadow = value;
    if (!value[0] && intake_closed_at == NEVER) begin
      intake_closed_at = cycle + 2;
    end
  endtask

  task automatic set_intake(bit enable);
    set_ctrl({ctrl_shadow[31:1], enable});
  endtask

  task automatic read_count(int segment, output bit closed_flag, output int value);
    bit [31:0] data;
    write_register(REG_COUNT_SEG, segment);
    read_register(REG_COUNT_DAT, data);
    closed_flag = data[15];
    value = int'(data[14:0]);
  endtask

  task automatic write_count(int segment, bit closed_flag, int value);
    write_register(REG_COUNT_SEG, segment);
    write_register(REG_COUNT_DAT, {16'b0, closed_flag, value[14:0]});
    reference.write_count(segment, closed_flag, value);
  endtask

  task automatic close_segment(int segment);
    write_register(REG_CLOSE, segment);
    reference.close_segment(segment);
  endtask

  task automatic expect_count(int segment, string what);
    bit closed_flag;
    int value;
    read_count(segment, closed_flag, value);
    if (value != reference.count[segment] || closed_flag != reference.closed[segment]) begin
      fail($sformatf("%s: segment %0d count %0d closed %0d, expected count %0d closed %0d", what, segment, value,
                     closed_flag, reference.count[segment], reference.closed[segment]));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  // initialization after a core reset

  task automatic wait_core_reset_done();
    while (!rst_n || core_low_previous || core_reset_remaining > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_init();
    bit [31:0] status;
    longint started;
    wait_core_reset_done();
    started = core_reset_release;
    do begin
      read_status(status);
      if (cycle - started > 256 + 64) begin
        fail($sformatf("STATUS.INIT still set %0d cycles after the core reset", cycle - started));
      end
    end while (status[STATUS_INIT]);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    core_reset_remaining = length;
    wait_cycles(1);
    wait_core_reset_done();
  endtask

  task automatic axi_reset(int length);
    axi_reset_remaining = length;
    while (axi_reset_remaining > 0 || !axi_rst_n || axi_low_previous) begin
      @(posedge clk);
    end
  endtask

  // restore counts and closed flags after a core reset, as software does before it sets INTAKE
  task automatic restore_counts();
    int census [SEGMENTS];
    bit closed_flag;
    reference.census(census);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (census[segment] > 0 || closed_before_reset[segment] || segment == lost_open_segment) begin
        closed_flag = closed_before_reset[segment] || segment == lost_open_segment || census[segment] > 0;
        foreach (gc_abandoned[i]) begin
          if (gc_abandoned[i] == segment) begin
            closed_flag = 1;
          end
        end
        write_count(segment, closed_flag, census[segment]);
      end
    end
  endtask

  task automatic start_block();
    wait_init();
    restore_counts();
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);
  endtask

  // preloaded map entries, as if written before the last core reset
  function automatic void preload(bit [31:0] lba, location_t location);
    paging.dram.write(lba, location);
    reference.map[lba] = location;
    reference.count[segment_of(location)]++;
    reference.touched[segment_of(location)] = 1;
    known_lbas.push_back(lba);
  endfunction

  task automatic restore_preloaded(int first, int last);
    for (int segment = first; segment <= last; segment++) begin
      write_count(segment, 1, reference.count[segment]);
    end
  endtask

  // end of run

  task automatic wait_sources_empty(int limit);
    longint started;
    started = cycle;
    while (host.pending() > 0 || relocation.pending() > 0) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("sources still hold %0d host writes and %0d relocations", host.pending(), relocation.pending()));
      end
    end
  endtask

  task automatic flush_and_wait(int limit);
    bit [31:0] status;
    longint started;
    reference.flush();
    write_register(REG_COMMAND, 32'h1);
    flush_closed_at = cycle + 2;
    started = cycle;
    do begin
      read_status(status);
      if (cycle - started > limit) begin
        fail($sformatf("no quiescence %0d cycles after FLUSH: STATUS %h, %0d south requests and %0d completions expected",
                       cycle - started, status, reference.south_requests.size(),
                       reference.host_completions.size() + reference.relocation_completions.size()));
      end
    end while (!status[STATUS_FLUSH_DONE] || status[STATUS_FLUSH_BUSY] || status[STATUS_QUEUED] ||
               status[STATUS_OUTSTANDING]);
    flush_closed_at = NEVER;
  endtask

  task automatic quiesce(int limit);
    host_mode = HOST_OFF;
    relocation_percent = 0;
    wait_sources_empty(limit);
    set_intake(0);
    flush_and_wait(limit);
    wait_cycles(4);
    if (!reference.quiet()) begin
      fail($sformatf("quiescent with %0d host completions, %0d relocation completions and %0d south requests missing",
                     reference.host_completions.size(), reference.relocation_completions.size(),
                     reference.south_requests.size()));
    end
    if (paging.outstanding() != 0) begin
      fail($sformatf("quiescent with %0d releases outstanding", paging.outstanding()));
    end
  endtask

  function automatic void check_map();
    location_t location;
    foreach (reference.map[lba]) begin
      if (!paging.dram.lookup(lba, location) || location != reference.map[lba]) begin
        fail($sformatf("lba %h maps to %h in the map-paging block, expected %h", lba, location, reference.map[lba]));
      end
    end
    foreach (paging.dram.map[lba]) begin
      if (!reference.map.exists(lba)) begin
        fail($sformatf("lba %h mapped in the map-paging block but never written", lba));
      end
    end
  endfunction

  task automatic check_counts();
    int census [SEGMENTS];
    reference.census(census);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (reference.touched[segment]) begin
        if (census_valid && !census_exempt[segment] && census[segment] != reference.count[segment]) begin
          fail($sformatf("reference count of segment %0d is %0d with %0d lbas mapped to it", segment,
                         reference.count[segment], census[segment]));
        end
        expect_count(segment, "count at quiescence");
      end
    end
  endtask

  task automatic check_counters();
    expect_register(REG_HOSTS, 32'(reference.hosts), '1, "HOSTS");
    expect_register(REG_RELOCS, 32'(reference.relocations), '1, "RELOCS");
    expect_register(REG_HITS, 32'(reference.hits), '1, "HITS");
    expect_register(REG_MISSES, 32'(reference.misses), '1, "MISSES");
    expect_register(REG_WBACKS, 32'(writebacks_seen), '1, "WBACKS");
    expect_register(REG_PENDING, 0, '1, "PENDING");
  endtask

  task automatic final_check(int limit);
    bit [31:0] status;
    quiesce(limit);
    check_map();
    check_counts();
    read_status(status);
    if (status[STATUS_COUNT_ERROR] != reference.count_error) begin
      fail($sformatf("STATUS.COUNT_ERROR %0d, expected %0d", status[STATUS_COUNT_ERROR], reference.count_error));
    end
    check_counters();
  endtask

  task automatic pass();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // directed pieces shared by tests

  function automatic void set_all_ready();
    completion_pattern.set_always();
    victim_pattern.set_always();
    paging.miss_pattern.set_always();
    paging.writeback_pattern.set_always();
    host.offer.set_always();
    relocation.offer.set_always();
    supply.offer.set_always();
  endfunction

  task automatic wait_quiet(int limit);
    longint started;
    started = cycle;
    while (!reference.quiet() || paging.outstanding() > 0 || host.pending() > 0 || relocation.pending() > 0) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("traffic not drained after %0d cycles: %0d/%0d completions, %0d south requests expected",
                       limit, reference.host_completions.size(), reference.relocation_completions.size(),
                       reference.south_requests.size()));
      end
    end
  endtask

  task automatic wait_idle_status(int limit);
    bit [31:0] status;
    longint started;
    started = cycle;
    do begin
      read_status(status);
      if (cycle - started > limit) begin
        fail($sformatf("STATUS %h still shows work queued or outstanding after %0d cycles", status, limit));
      end
    end while (status[STATUS_QUEUED] || status[STATUS_OUTSTANDING]);
  endtask

  task automatic wait_decided();
    while (!reference.quiet() || paging.outstanding() > 0) begin
      @(posedge clk);
    end
  endtask

  function automatic bit [31:0] fresh_lba();
    bit [31:0] lba;
    do begin
      lba = $urandom;
    end while (reference.map.exists(lba) || paging.dram.map.exists(lba));
    return lba;
  endfunction

  // allocation registers against the allocator, where a fresh head may be open or still buffered
  task automatic check_allocation_registers(string what);
    bit [31:0] status;
    bit [31:0] open_register;
    bit [31:0] buffer_register;
    int held;
    bit as_open;
    bit as_buffered;
    int segments[$];
    read_status(status);
    read_register(REG_OPEN, open_register);
    read_register(REG_BUFFER, buffer_register);
    segments = reference.allocator.segments;
    held = segments.size();
    if (held == 0) begin
      as_open = !status[STATUS_OPEN] && status[9:8] == 0 && open_register == 0;
      as_buffered = as_open;
    end else begin
      as_open = status[STATUS_OPEN] && status[9:8] == held - 1 &&
                open_register == {6'b0, location_for(segments[0], reference.allocator.next_page)} &&
                (held < 2 || buffer_register[11:0] == segments[1]) && (held < 3 || buffer_register[27:16] == segments[2]);
      as_buffered = reference.allocator.next_page == 0 && held < 3 && !status[STATUS_OPEN] && status[9:8] == held &&
                    open_register == 0 && buffer_register[11:0] == segments[0] &&
                    (held < 2 || buffer_register[27:16] == segments[1]);
    end
    if (!as_open && !as_buffered) begin
      fail($sformatf("%s: STATUS %h OPEN %h BUFFER %h, expected segments %p with next page %0d", what, status,
                     open_register, buffer_register, segments, reference.allocator.next_page));
    end
  endtask

  task automatic boot();
    wait_core_reset_done();
    wait_init();
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);
  endtask

  task automatic run_traffic(int cycles);
    wait_cycles(cycles);
  endtask

  function automatic void build_pool(int size, int per_set_limit);
    int used [BANKS * SETS];
    bit [31:0] lba;
    for (int i = 0; i < BANKS * SETS; i++) begin
      used[i] = 0;
    end
    lba_pool.delete();
    while (lba_pool.size() < size) begin
      lba = fresh_lba();
      if (used[bank_of(lba) * SETS + set_of(lba)] < per_set_limit) begin
        used[bank_of(lba) * SETS + set_of(lba)]++;
        lba_pool.push_back(lba);
      end
    end
  endfunction

  // sustained and peak intake, completion latency

  task automatic test_workload();
    int peak;
    longint window_start;
    longint window_accepts;
    int sustained;
    bit [31:0] lba;
    int set;

    set_all_ready();
    paging.delay_min = 2;
    paging.delay_max = 24;
    wait_core_reset_done();
    wait_init();
    while (reference.allocator.held() < 3) begin
      @(posedge clk);
    end

    // peak intake with rotating banks into an idle block
    for (int i = 0; i < 64; i++) begin
      set = random_range(0, SETS - 1);
      lba = lba_for(i % 4, set, 22'($urandom));
      push_host(lba);
    end
    latency_tracking = 1;
    record_accepts = 1;
    set_intake(1);
    while (accept_edges.size() < 64) begin
      @(posedge clk);
    end
    record_accepts = 0;
    peak = int'(64 * 1000 / (accept_edges[63] - accept_edges[0] + 1));
    wait_quiet(2000);

    // sustained uniform traffic
    host_mode = HOST_UNIFORM;
    wait_cycles(2000);
    window_start = host_accepts;
    wait_cycles(10000);
    window_accepts = host_accepts - window_start;
    sustained = int'(window_accepts * 1000 / 10000);
    host_mode = HOST_OFF;
    wait_quiet(2000);
    latency_tracking = 0;

    $display("FIGURE updates_per_kcycle %0d", sustained);
    $display("FIGURE peak_updates_per_kcycle %0d", peak);
    $display("FIGURE completion_latency_max %0d", host_latency_max);
    if (sustained < 700) begin
      fail($sformatf("sustained intake %0d updates per 1,000 cycles, below 700", sustained));
    end
    if (peak < 1000) begin
      fail($sformatf("peak intake %0d updates per 1,000 cycles, below 1,000", peak));
    end
    if (host_latency_max > 4) begin
      fail($sformatf("host completion %0d cycles after acceptance, above 4", host_latency_max));
    end
    final_check(40000);
  endtask

  // COUNT_DAT writes over count updates that are made but may still wait in the count store. Relocations
  // go to one destination segment per count bank in turn. Every update is decided before the write, which
  // carries the count that the updates give, so any update applied after the write or lost shows.
  task automatic count_writes_over_pending(int rounds);
    int destination [8];
    int pages [8];
    int bank;
    int segments[$];

    for (int i = 0; i < 8; i++) begin
      destination[i] = 8 * 380 + i;
      pages[i] = 0;
    end
    host_mode = HOST_POOL;
    repeat_percent = 20;
    relocation_percent = 50;
    stale_percent = 20;
    wild_percent = 0;
    for (int round = 0; round < rounds; round++) begin
      bank = round % 8;
      gc_segment = destination[bank];
      gc_page = pages[bank];
      run_traffic(random_range(30, 80));
      host.hold = 1;
      relocation.hold = 1;
      while (host.valid || relocation.valid) begin
        @(posedge clk);
      end
      pages[bank] = gc_segment == destination[bank] ? gc_page : PAGES;
      wait_decided();
      segments.delete();
      segments.push_back(destination[bank]);
      if (reference.allocator.available()) begin
        segments.push_back(reference.allocator.segments[0]);
      end
      foreach (segments[i]) begin
        write_count(segments[i], reference.closed[segments[i]], reference.count[segments[i]]);
      end
      host.hold = 0;
      relocation.hold = 0;
    end
    host_mode = HOST_OFF;
    relocation_percent = 0;
    wait_quiet(4000);
    gc_segment = -1;
  endtask

  // hits on a small working set

  task automatic test_hits();
    longint misses_before;
    set_all_ready();
    completion_pattern.set_random(85);
    paging.delay_min = 1;
    paging.delay_max = 16;
    boot();

    build_pool(192, 6);
    foreach (lba_pool[i]) begin
      push_host(lba_pool[i]);
    end
    wait_quiet(4000);
    check_counters();

    misses_before = reference.misses;
    host_mode = HOST_POOL;
    repeat_percent = 10;
    relocation_percent = 30;
    stale_percent = 20;
    wild_percent = 0;
    run_traffic(3000);
    host_mode = HOST_OFF;
    relocation_percent = 0;
    wait_quiet(4000);
    if (reference.misses != misses_before) begin
      fail("working set does not fit the cache");
    end
    check_counters();
    count_writes_over_pending(24);
    final_check(20000);
  endtask

  // relocation races

  // relocation hits, every other one for one map bank, while the held releases of relocations that missed are
  // let go. The completions then outnumber the grants, so the busy bank compares its next relocation while its
  // last completion still waits in the arbiter. Each bank takes the busy role in turn.
  task automatic relocation_stream();
    bit [31:0] resident [BANKS][$];
    int bank;
    bit [31:0] lba;

    for (int i = 0; i < 8 * BANKS; i++) begin
      lba = lba_for(i % BANKS, random_range(0, SETS - 1), 22'($urandom));
      resident[i % BANKS].push_back(lba);
      push_host(lba);
    end
    wait_quiet(1000);
    for (int busy = 0; busy < BANKS; busy++) begin
      paging.hold = 1;
      for (int i = 0; i < RELOCATION_LIMIT / 2; i++) begin
        push_relocation(fresh_lba(), location_for(random_range(1, 15), random_range(0, PAGES - 1)), next_gc_location(),
                        8'(8'hE0 + i));
      end
      while (relocation.pending() > 0 || reference.south_requests.size() > 0) begin
        @(posedge clk);
      end
      for (int i = 0; i < 64; i++) begin
        bank = i % 2 == 0 ? busy : (busy + 1 + (i / 2) % (BANKS - 1)) % BANKS;
        lba = resident[bank][random_range(0, resident[bank].size() - 1)];
        push_relocation(lba, reference.map[lba], next_gc_location(), 8'(i));
      end
      wait_cycles(12);
      paging.hold = 0;
      wait_quiet(1000);
    end
  endtask

  task automatic test_reloc();
    bit [31:0] lba_a;
    bit [31:0] lba_b;
    bit [31:0] lba_c;
    location_t old_a;
    int segment_n;
    int host_segment;

    set_all_ready();
    paging.delay_min = 1;
    paging.delay_max = 12;
    wait_core_reset_done();
    wait_init();
    for (int i = 0; i < 32; i++) begin
      preload(fresh_lba(), location_for(2, i));
      preload(fresh_lba(), location_for(3, i * 7));
    end
    restore_preloaded(2, 3);
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);

    // a relocation and the lookup that follows it on one lba, released in reverse order
    lba_a = known_lbas[0];
    old_a = reference.map[lba_a];
    gc_segment = supply.take_fresh();
    gc_page = 0;
    segment_n = gc_segment;
    paging.hold = 1;
    push_relocation(lba_a, old_a, next_gc_location(), 8'h51);
    while (relocation.pending() > 0 || find_south(lba_a) >= 0) begin
      @(posedge clk);
    end
    push_host(lba_a);
    while (host.pending() > 0 || find_south(lba_a) >= 0 || reference.host_completions.size() > 0) begin
      @(posedge clk);
    end
    host_segment = segment_of(reference.map[lba_a]);
    if (paging.waiting.size() != 2) begin
      fail($sformatf("%0d releases waiting, expected the relocate and the lookup", paging.waiting.size()));
    end
    paging.reverse = 1;
    paging.hold = 0;
    wait_quiet(500);
    paging.reverse = 0;
    expect_count(segment_n, "relocation target after reversed releases");
    expect_count(2, "relocation source after reversed releases");
    expect_count(host_segment, "host segment after reversed releases");
    expect_register(REG_STATUS, 0, 32'h20, "COUNT_ERROR after reversed releases");

    // relocation completion latency, decided in the bank and by a release
    lba_b = fresh_lba();
    push_host(lba_b);
    wait_quiet(200);
    wait_cycles(20);
    relocation_latency_tracking = 1;
    push_relocation(lba_b, reference.map[lba_b], next_gc_location(), 8'h62);
    wait_quiet(200);
    wait_cycles(20);
    lba_c = known_lbas[1];
    push_relocation(lba_c, reference.map[lba_c], next_gc_location(), 8'h63);
    wait_quiet(200);
    relocation_latency_tracking = 0;
    $display("FIGURE relocation_hit_latency %0d", relocation_hit_latency_max);
    $display("FIGURE relocation_release_latency %0d", relocation_release_latency_max);
    if (relocation_hit_latency_max == 0 || relocation_hit_latency_max > 7) begin
      fail($sformatf("relocation decided in the bank completed %0d cycles after acceptance", relocation_hit_latency_max));
    end
    if (relocation_release_latency_max == 0 || relocation_release_latency_max > 3) begin
      fail($sformatf("relocation decided by a release completed %0d cycles after it", relocation_release_latency_max));
    end

    // relocations decided in one map bank while the completion port is stalled, up to the relocation limit
    for (int bank = 0; bank < BANKS; bank++) begin
      bit [31:0] group[$];
      for (int i = 0; i < RELOCATION_LIMIT; i++) begin
        group.push_back(lba_for(bank, random_range(0, SETS - 1), 22'($urandom)));
        push_host(group[i]);
      end
      wait_quiet(1000);
      completion_pattern.set_never();
      foreach (group[i]) begin
        push_relocation(group[i], reference.map[group[i]], next_gc_location(), 8'(8'h80 + i));
      end
      wait_cycles(200);
      completion_pattern.set_always();
      wait_quiet(1000);
    end
    relocation_stream();

    // random races on a small pool
    lba_pool = known_lbas;
    for (int i = 0; i < 32; i++) begin
      lba_pool.push_back(fresh_lba());
    end
    host_mode = HOST_POOL;
    repeat_percent = 10;
    relocation_percent = 60;
    stale_percent = 25;
    wild_percent = 5;
    paging.delay_max = 40;
    completion_pattern.set_random(70);
    paging.miss_pattern.set_random(80);
    paging.writeback_pattern.set_random(80);
    host.offer.set_random(60);
    run_traffic(5000);
    final_check(20000);
  endtask

  // same set and same lba back to back

  task automatic test_sameset();
    bit [31:0] set_a[$];
    bit [31:0] set_b[$];
    bit [31:0] set_c[$];
    bit [31:0] lba;

    set_all_ready();
    paging.delay_min = 1;
    paging.delay_max = 10;
    boot();

    for (int i = 0; i < 12; i++) begin
      set_a.push_back(lba_for(0, 5, 22'(i * 977 + 3)));
      set_b.push_back(lba_for(0, 9, 22'(i * 631 + 11)));
      set_c.push_back(lba_for(2, 200, 22'(i * 419 + 7)));
    end

    // one lba back to back
    lba = set_a[0];
    for (int i = 0; i < 6; i++) begin
      push_host(lba);
    end
    wait_quiet(500);

    // fill one set with dirty ways, then two misses that choose a victim in it
    for (int i = 0; i < 8; i++) begin
      push_host(set_a[i]);
    end
    wait_quiet(500);
    push_host(set_a[8]);
    push_host(set_a[9]);
    wait_quiet(500);
    push_host(set_a[10]);
    push_host(set_a[0]);
    push_host(set_a[11]);
    push_host(set_a[1]);
    wait_quiet(500);

    // a relocation and a host write of one lba back to back, and two sets of one bank interleaved
    for (int i = 0; i < 8; i++) begin
      push_host(set_b[i]);
      push_host(set_a[i]);
    end
    wait_quiet(500);
    push_relocation(set_b[0], reference.map[set_b[0]], next_gc_location(), 8'h10);
    push_host(set_b[0]);
    push_relocation(set_b[1], reference.map[set_b[1]], next_gc_location(), 8'h11);
    push_host(set_b[2]);
    push_host(set_b[1]);
    wait_quiet(500);

    // random traffic over three sets
    lba_pool = set_a;
    foreach (set_b[i]) begin
      lba_pool.push_back(set_b[i]);
    end
    foreach (set_c[i]) begin
      lba_pool.push_back(set_c[i]);
    end
    host_mode = HOST_POOL;
    repeat_percent = 25;
    relocation_percent = 30;
    completion_pattern.set_random(80);
    paging.miss_pattern.set_random(70);
    paging.writeback_pattern.set_random(70);
    run_traffic(3000);
    final_check(20000);
  endtask

  // long backpressure on every port

  task automatic test_stall();
    paging.delay_min = 20;
    paging.delay_max = 300;
    paging.miss_pattern.set_stretch(5, 40, 100, 600);
    paging.writeback_pattern.set_stretch(5, 40, 100, 600);
    completion_pattern.set_stretch(10, 60, 50, 300);
    victim_pattern.set_stretch(5, 20, 100, 400);
    supply.offer.set_random(30);
    boot();
    close_segment(1);
    close_segment(2);
    close_segment(3);

    build_pool(1024, 8);
    host_mode = HOST_UNIFORM;
    relocation_percent = 30;
    run_traffic(4000);
    host_mode = HOST_POOL;
    repeat_percent = 15;
    run_traffic(4000);

    paging.miss_pattern.set_random(70);
    paging.writeback_pattern.set_random(70);
    completion_pattern.set_random(70);
    paging.delay_max = 40;
    final_check(40000);
  endtask

  // victims from the first scanned word, from a segment filled by relocations, and as the only supply

  task automatic gc_collect();
    int victim;
    bit [31:0] residents[$];
    while (gc_running) begin
      while (victims.size() == 0 && gc_running) begin
        @(posedge clk);
      end
      if (!gc_running) begin
        break;
      end
      victim = victims.pop_front();
      reference.residents(victim, residents);
      foreach (residents[i]) begin
        push_relocation(residents[i], reference.map[residents[i]], next_gc_location(), 8'($urandom));
      end
      while (relocation.pending() > 0 || reference.relocation_completions.size() > 0) begin
        @(posedge clk);
      end
      if (reference.count[victim] != 0) begin
        fail($sformatf("victim %0d holds %0d pages after its relocations", victim, reference.count[victim]));
      end
      supply.pool.push_back(victim);
    end
  endtask

  // closed segments written through COUNT_DAT with intake off, so every victim after the first is exact.
  // Each bank holds five of them in different words, with its least in the middle and a tie between its
  // last two. Banks b and b + 4 tie on each level, and the lower segment number must win.
  localparam int ORDER_HOLDER = 3603;
  localparam int ORDER_WORDS [5] = '{257, 300, 345, 390, 481};
  localparam int ORDER_LEVELS [5] = '{7, 5, 2, 4, 4};

  task automatic victim_order();
    int segments[$];
    longint started;
    longint taken_before;
    int segment;

    // segments closed by the traffic before are taken first
    set_intake(0);
    wait_decided();
    victim_pattern.set_always();
    started = cycle;
    while (reference.closed_total > 0) begin
      @(posedge clk);
      if (cycle - started > 2000 * 64) begin
        fail($sformatf("%0d closed segments not offered as victims", reference.closed_total));
      end
    end
    victim_pattern.set_never();
    victims.delete();
    write_count(ORDER_HOLDER, 1, 9000);
    started = cycle;
    while (!(vic_valid && vic_seg == ORDER_HOLDER)) begin
      @(posedge clk);
      if (cycle - started > 5000) begin
        fail("segment closed alone is not offered as the victim");
      end
    end

    // the holder keeps the picker from scanning while the others are written
    for (int word = 0; word < 5; word++) begin
      for (int bank = 0; bank < 8; bank++) begin
        segment = 8 * ORDER_WORDS[word] + bank;
        segments.push_back(segment);
        write_count(segment, 1, ORDER_LEVELS[word] * 10 + bank % 4);
      end
    end
    taken_before = victims_taken;
    victims_exact = 1;
    victims_exact_from = taken_before + 1;
    victim_pattern.set_always();
    started = cycle;
    while (victims_taken < taken_before + 1 + segments.size()) begin
      @(posedge clk);
      if (cycle - started > 2000 * (segments.size() + 1)) begin
        fail($sformatf("%0d of %0d victims taken from segments closed through COUNT_DAT",
                       victims_taken - taken_before, segments.size() + 1));
      end
    end
    if (victims[victims.size() - 1 - segments.size()] != ORDER_HOLDER) begin
      fail($sformatf("victim %0d taken before the segment offered alone", victims[victims.size() - 1 - segments.size()]));
    end
    victims_exact = 0;
    victims.delete();

    write_count(ORDER_HOLDER, 0, 0);
    foreach (segments[i]) begin
      write_count(segments[i], 0, 0);
    end
    set_intake(1);
  endtask

  // segments come only from emptied victims here. At one host write per cycle a segment of 16,384 pages lasts
  // 16,384 cycles, and a victim must be offered, emptied and supplied again within that time. Its residents (at
  // most 96) take one relocation every other cycle, because intake alternates between host writes and
  // relocations, which leaves 16,384 - 2 x 96 = 16,192 cycles for the wait.
  localparam int RESIDENTS_MAX = 96;
  localparam int VICTIM_WAIT_LIMIT = PAGES - 2 * RESIDENTS_MAX;

  task automatic test_gc();
    int fill_start;
    int destination;
    bit [31:0] group[$];
    int next;
    longint part_start;

    if (!$value$plusargs("fill_start=%d", fill_start)) begin
      fill_start = 0;
    end
    set_all_ready();
    paging.delay_min = 1;
    paging.delay_max = 12;
    supply.fresh = 0;
    supply.pool.push_back(supply.take_fresh());
    boot();

    // the segment in the first scanned word is not offered again before it closes again
    victim_pattern.set_never();
    close_segment(0);
    close_segment(1);
    close_segment(8);
    wait_cycles(1500);
    if (!vic_valid) begin
      fail("no victim offered with segments 0, 1 and 8 closed");
    end

    // a scan in progress during the closes may offer any of them first, later scans the least
    victims_exact = 1;
    victims_exact_from = 1;
    victim_pattern.set_always();
    wait_cycles(3000);
    victims.sort();
    if (victims_taken != 3 || victims[0] != 0 || victims[1] != 1 || victims[2] != 8) begin
      fail($sformatf("victims %p, expected 0, 1 and 8 once each", victims));
    end
    close_segment(0);
    wait_cycles(1500);
    if (victims_taken != 4 || victims[3] != 0) begin
      fail($sformatf("victims %p, expected segment 0 again after it closed again", victims));
    end
    victims.delete();
    victims_exact = 0;

    // a destination segment filled by relocations is closed and becomes a victim
    for (int i = 0; i < 64; i++) begin
      group.push_back(fresh_lba());
      push_host(group[i]);
    end
    wait_quiet(2000);
    destination = supply.take_fresh();
    gc_segment = destination;
    gc_page = fill_start;
    next = 0;
    while (gc_segment == destination) begin
      while (relocation.items.size() >= 2) begin
        @(posedge clk);
      end
      push_relocation(group[next], reference.map[group[next]], next_gc_location(), 8'(next));
      next = (next + 1) % 64;
    end
    wait_quiet(2000);
    if (!reference.closed[destination]) begin
      fail("bench: destination segment not closed in the reference");
    end
    wait_cycles(2000);
    if (victims.size() != 1 || victims[0] != destination) begin
      fail($sformatf("victims %p, expected the filled destination segment %0d", victims, destination));
    end
    victims_exact = 0;

    // host segments only from freed victims under full write rate
    for (int segment = 100; segment < 164; segment++) begin
      int residents;
      residents = random_range(16, RESIDENTS_MAX);
      for (int page = 0; page < residents; page++) begin
        preload(fresh_lba(), location_for(segment, page * 97 % PAGES));
      end
    end
    restore_preloaded(100, 163);
    lba_pool = known_lbas;
    gc_running = 1;
    fork
      gc_collect();
    join_none
    host_mode = HOST_POOL;
    starve_tracking = 1;
    victim_interval_tracking = 1;
    last_victim_cycle = cycle;
    part_start = host_accepts;
    while (host_accepts - part_start < PAGES + 2000) begin
      wait_cycles(100);
      if (cycle > 380000) begin
        fail("host intake too slow in the victim-supplied run");
      end
    end
    starve_tracking = 0;
    victim_interval_tracking = 0;
    $display("FIGURE victims_taken %0d", victims_taken);
    $display("FIGURE victim_wait_max %0d", victim_interval_max);
    $display("FIGURE segment_starved_cycles %0d", starved_cycles);
    if (starved_cycles > 0) begin
      fail($sformatf("host intake stopped %0d cycles for lack of a segment", starved_cycles));
    end
    if (victim_interval_max > VICTIM_WAIT_LIMIT) begin
      fail($sformatf("a closed segment waited %0d cycles for a victim at full write rate, above %0d", victim_interval_max,
                     VICTIM_WAIT_LIMIT));
    end
    host_mode = HOST_OFF;
    wait_sources_empty(20000);
    gc_running = 0;
    victim_order();
    final_check(40000);
  endtask

  // longest wait for a victim under one load, selected by +victim_load, with closed segments present throughout.
  // A wait runs from the edge at which a victim is taken, or the last edge at which no segment was closed, to the
  // next edge with vic_valid high; vic_ready stays high, so that victim is taken on the same edge.
  localparam int SCAN_FIRST = 1024;
  localparam int SCAN_CLOSED = 400;
  localparam int SCAN_CYCLES = 50000;

  task automatic test_victim();
    string load;
    longint started;
    longint taken_before;
    longint misses_before;
    longint accepts_before;
    longint writes;
    longint closes;
    longint open_bank_decrements;
    longint open_wait;
    host_completion_t accepted;

    if (!$value$plusargs("victim_load=%s", load) || (load != "hits" && load != "idle" && load != "uniform")) begin
      fail("test victim needs +victim_load=hits, idle or uniform");
    end
    set_all_ready();
    victim_pattern.set_never();
    paging.delay_min = 2;
    paging.delay_max = 24;
    boot();

    // working set written once, so later writes hit
    if (load == "hits") begin
      build_pool(192, 6);
      foreach (lba_pool[i]) begin
        push_host(lba_pool[i]);
      end
      wait_quiet(4000);
    end

    // closed segments for the whole run
    for (int segment = SCAN_FIRST; segment < SCAN_FIRST + SCAN_CLOSED; segment++) begin
      close_segment(segment);
    end

    // load, victims taken as offered
    if (load == "hits") begin
      host_mode = HOST_POOL;
    end else if (load == "uniform") begin
      host_mode = HOST_UNIFORM;
    end
    misses_before = reference.misses;
    taken_before = victims_taken;
    writes = 0;
    closes = 0;
    open_bank_decrements = 0;
    victim_interval_max = 0;
    victim_pattern.set_always();
    victim_interval_tracking = 1;
    last_victim_cycle = cycle;
    started = cycle;
    while (cycle - started < SCAN_CYCLES) begin
      accepts_before = host_accepts;
      @(posedge clk);
      if (reference.closed_total == 0) begin
        fail($sformatf("bench: no closed segment left after %0d victims", victims_taken - taken_before));
      end

      // decrements that meet the increment in one count bank
      if (host_accepts != accepts_before) begin
        accepted = reference.host_completions[$];
        writes++;
        if (page_of(accepted.location) == PAGES - 1) begin
          closes++;
        end
        if (reference.earlier.exists(accepted.lba) &&
            segment_of(reference.earlier[accepted.lba]) % 8 == segment_of(accepted.location) % 8) begin
          open_bank_decrements++;
        end
      end
    end
    victim_interval_tracking = 0;
    open_wait = cycle - last_victim_cycle;
    host_mode = HOST_OFF;

    $display("FIGURE victim_scan_cycles %0d", cycle - started);
    $display("FIGURE victim_scan_victims %0d", victims_taken - taken_before);
    $display("FIGURE victim_scan_wait_max %0d", victim_interval_max);
    $display("FIGURE victim_scan_wait_open %0d", open_wait);
    $display("FIGURE victim_scan_host_writes %0d", writes);
    $display("FIGURE victim_scan_segment_closes %0d", closes);
    $display("FIGURE victim_scan_open_bank_decrements %0d", open_bank_decrements);
    if (load == "hits" && reference.misses != misses_before) begin
      fail($sformatf("%0d misses in the hit load, the working set does not fit the cache",
                     reference.misses - misses_before));
    end

    victim_pattern.set_never();
    final_check(40000);
  endtask

  // pass-through bus

  task automatic test_bus();
    bus_pattern.set_never();
    set_all_ready();
    boot();
    wait_cycles(4);
    for (int i = 0; i < 40; i++) begin
      bus_script.push_back(1);
      repeat (random_range(1, 4)) begin
        bus_script.push_back(0);
      end
    end
    for (int i = 0; i < 20; i++) begin
      repeat (random_range(1, 6)) begin
        bus_script.push_back(1);
      end
      repeat (random_range(1, 3)) begin
        bus_script.push_back(0);
      end
    end
    while (bus_script.size() > 0) begin
      @(posedge clk);
    end

    // beats every cycle through a core reset and an axi reset
    host_mode = HOST_UNIFORM;
    host.offer.set_random(50);
    run_traffic(300);
    host_mode = HOST_OFF;
    bus_burst = 1;
    quiesce(20000);
    core_reset(CORE_RESET_CYCLES);
    axi_reset(AXI_RESET_CYCLES);
    start_block();
    bus_burst = 0;
    bus_pattern.set_random(50);
    host_mode = HOST_UNIFORM;
    run_traffic(300);
    final_check(20000);
  endtask

  // resets in traffic and in each cycle of a register transfer

  localparam int SPARE_A = 4000;
  localparam int SPARE_B = 4001;
  localparam int SPARE_A_COUNT = 1234;
  localparam int SPARE_B_COUNT = 567;

  task automatic write_spares();
    census_exempt[SPARE_A] = 1;
    census_exempt[SPARE_B] = 1;
    write_count(SPARE_A, 0, SPARE_A_COUNT);
    write_count(SPARE_B, 0, SPARE_B_COUNT);
  endtask

  task automatic first_accesses_after_core_reset();
    axi_operation status_read;
    axi_operation id_read;
    axi_operation count_read;
    status_read = new(0, REG_STATUS, 0, 0);
    count_read = new(0, REG_COUNT_DAT, 0, 0);
    id_read = new(0, REG_ID, 0, 0);
    axi.submit(status_read);
    axi.submit(count_read);
    axi.submit(id_read);
    while (!status_read.done || !count_read.done || !id_read.done) begin
      @(posedge clk);
    end
    if (status_read.lost || status_read.response != OKAY || !status_read.read_data[STATUS_INIT]) begin
      fail($sformatf("STATUS read after a core reset: response %0d data %h", status_read.response,
                     status_read.read_data));
    end
    if (count_read.lost || count_read.response != SLVERR) begin
      fail($sformatf("COUNT_DAT read while initializing: response %0d", count_read.response));
    end
    if (id_read.lost || id_read.response != OKAY || id_read.read_data != ID_VALUE) begin
      fail($sformatf("ID read after a core reset: response %0d data %h", id_read.response, id_read.read_data));
    end
  endtask

  task automatic resume_after_core_reset();
    first_accesses_after_core_reset();
    wait_init();
    expect_register(REG_PENDING, 0, '1, "PENDING after a core reset");
    expect_register(REG_RELOCS, 0, '1, "RELOCS after a core reset");
    check_allocation_registers("segments supplied across a core reset");
    restore_counts();
    write_spares();
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_ctrl(32'h1);
  endtask

  task automatic random_traffic_setup();
    host_mode = HOST_POOL;
    repeat_percent = 10;
    relocation_percent = 30;
    stale_percent = 20;
    wild_percent = 5;
    host.offer.set_random(80);
    completion_pattern.set_random(80);
    victim_pattern.set_random(50);
    paging.miss_pattern.set_random(85);
    paging.writeback_pattern.set_random(85);
    paging.delay_min = 1;
    paging.delay_max = 30;
  endtask

  task automatic measure_transfer();
    axi_operation operation;
    write_register(REG_COUNT_SEG, SPARE_A);
    for (int i = 0; i < 8; i++) begin
      operation = new(0, REG_COUNT_DAT, 0, 0);
      axi_access(operation);
      if (operation.response_cycle - operation.issue_cycle > transfer_cycles_max) begin
        transfer_cycles_max = operation.response_cycle - operation.issue_cycle;
      end
    end
  endtask

  task automatic axi_reset_in_transfer(int offset, bit write_access);
    axi_operation pending;
    axi_operation answer;
    bit closed_flag;
    int value;
    int new_value;

    write_register(REG_COUNT_SEG, SPARE_A);
    new_value = 1000 + offset;
    if (write_access) begin
      pending = new(1, REG_COUNT_DAT, new_value, 4'hF);
    end else begin
      pending = new(0, REG_COUNT_DAT, 0, 0);
    end
    pending.order = 0;
    axi.submit(pending);
    repeat (offset) begin
      @(posedge clk);
    end
    axi_reset(AXI_RESET_CYCLES);

    // the first access after the reset asks for another segment
    answer = new(1, REG_COUNT_SEG, SPARE_B, 4'hF);
    axi_access(answer);
    if (answer.lost || answer.response != OKAY) begin
      fail($sformatf("COUNT_SEG write after an axi reset: response %0d", answer.response));
    end
    answer = new(0, REG_COUNT_DAT, 0, 0);
    axi_access(answer);
    if (answer.lost || answer.response != OKAY || answer.read_data[14:0] != 15'(reference.count[SPARE_B])) begin
      fail($sformatf("COUNT_DAT of segment %0d after an axi reset %0d cycles into a %s: response %0d data %h, expected %0d",
                     SPARE_B, offset, write_access ? "write" : "read", answer.response, answer.read_data,
                     reference.count[SPARE_B]));
    end
    if (!pending.lost) begin
      if (pending.response_cycle - pending.issue_cycle > transfer_cycles_max) begin
        transfer_cycles_max = pending.response_cycle - pending.issue_cycle;
      end
      if (pending.response != OKAY || (!write_access && pending.read_data[14:0] != 15'(reference.count[SPARE_A]))) begin
        fail($sformatf("access completed before an axi reset answered %0d data %h", pending.response,
                       pending.read_data));
      end
    end

    // a lost write may or may not have been carried out
    read_count(SPARE_A, closed_flag, value);
    if (value != reference.count[SPARE_A] && !(write_access && value == new_value)) begin
      fail($sformatf("segment %0d count %0d after an axi reset in a transfer, expected %0d", SPARE_A, value,
                     reference.count[SPARE_A]));
    end
    if (write_access && !pending.lost && value != new_value) begin
      fail("COUNT_DAT write acknowledged before an axi reset has no effect");
    end
    reference.write_count(SPARE_A, closed_flag, value);
  endtask

  // the first access after the axi reset goes to the count store at once, while the lost read may still be
  // answered there
  task automatic axi_reset_before_close(int offset);
    axi_operation pending;
    axi_operation answer;

    write_register(REG_COUNT_SEG, SPARE_A);
    pending = new(0, REG_COUNT_DAT, 0, 0);
    pending.order = 0;
    axi.submit(pending);
    repeat (offset) begin
      @(posedge clk);
    end
    axi_reset(AXI_RESET_CYCLES);

    answer = new(1, REG_CLOSE, SPARE_B, 4'hF);
    answer.order = 0;
    axi_access(answer);
    if (answer.lost || answer.response != OKAY) begin
      fail($sformatf("CLOSE after an axi reset %0d cycles into a COUNT_DAT read: response %0d", offset,
                     answer.response));
    end
    reference.close_segment(SPARE_B);
    answer = new(0, REG_COUNT_DAT, 0, 0);
    axi_access(answer);
    if (answer.lost || answer.response != OKAY ||
        answer.read_data[15:0] != {reference.closed[SPARE_A], 15'(reference.count[SPARE_A])}) begin
      fail($sformatf("COUNT_DAT of segment %0d after a CLOSE that followed an axi reset %0d cycles into a read: response %0d data %h, expected %0d",
                     SPARE_A, offset, answer.response, answer.read_data, reference.count[SPARE_A]));
    end
    if (!pending.lost && pending.read_data[15:0] != {reference.closed[SPARE_A], 15'(reference.count[SPARE_A])}) begin
      fail($sformatf("COUNT_DAT read completed before an axi reset returned %h", pending.read_data));
    end
  endtask

  // a CLOSE held in the count store by increments of two segments of its count bank, which alternate every cycle
  // (host writes to the open segment, relocations to a destination in the same bank) and keep the bank's
  // queue from admitting it. An axi reset in the transfer loses the CLOSE, whose answer then arrives after a
  // COUNT_DAT read of another segment has come through the reset. The relocations miss and wait for their
  // releases, so the relocation limit ends the alternation.
  localparam int CLOSE_GROUP = 460;
  localparam int DESTINATION_GROUP = 461;

  task automatic axi_reset_behind_increments(int offset);
    axi_operation close;
    axi_operation answer;
    int bank;
    int close_target;
    longint relocations_before;
    bit [15:0] expected;
    bit closed_flag;
    int value;

    if (!reference.allocator.available()) begin
      fail("bench: no open segment for the increments ahead of a CLOSE");
    end
    bank = reference.allocator.segments[0] % 8;
    close_target = 8 * CLOSE_GROUP + bank;
    gc_segment = 8 * DESTINATION_GROUP + bank;
    gc_page = destination_page;
    write_register(REG_COUNT_SEG, SPARE_A);
    paging.hold = 1;
    for (int i = 0; i < 2 * RELOCATION_LIMIT + 8; i++) begin
      push_host(fresh_lba());
    end
    for (int i = 0; i < RELOCATION_LIMIT; i++) begin
      push_relocation(fresh_lba(), location_for(random_range(1, 15), random_range(0, PAGES - 1)), next_gc_location(),
                      8'(8'hD0 + i));
    end
    destination_page = gc_page;
    relocations_before = relocation_accepts;
    while (relocation_accepts < relocations_before + 2) begin
      @(posedge clk);
    end

    close = new(1, REG_CLOSE, close_target, 4'hF);
    close.order = 0;
    axi.submit(close);
    repeat (offset) begin
      @(posedge clk);
    end
    axi_reset(AXI_RESET_CYCLES);
    answer = new(0, REG_COUNT_DAT, 0, 0);
    answer.order = 0;
    axi_access(answer);
    expected = {reference.closed[SPARE_A], 15'(reference.count[SPARE_A])};
    if (answer.lost || answer.response != OKAY || answer.read_data[15:0] != expected) begin
      fail($sformatf("COUNT_DAT of segment %0d after an axi reset %0d cycles into a CLOSE of segment %0d held behind increments: response %0d data %h, expected %h",
                     SPARE_A, offset, close_target, answer.response, answer.read_data, expected));
    end

    // the lost CLOSE may or may not have been carried out
    paging.hold = 0;
    wait_quiet(2000);
    read_count(close_target, closed_flag, value);
    if (value != reference.count[close_target]) begin
      fail($sformatf("segment %0d count %0d after a lost CLOSE, expected %0d", close_target, value,
                     reference.count[close_target]));
    end
    if (closed_flag) begin
      reference.close_segment(close_target);
    end
    gc_segment = -1;
  endtask

  // relocations offered through the first edges of a core reset leave no relocation pending after it
  task automatic core_reset_under_relocations(int lead);
    bit [31:0] lba;
    relocation_percent = 0;
    while (relocation.pending() > 0) begin
      @(posedge clk);
    end
    @(negedge clk);
    for (int i = 0; i < 12; i++) begin
      lba = known_lbas[random_range(0, known_lbas.size() - 1)];
      if (reference.map.exists(lba)) begin
        push_relocation(lba, reference.map[lba], next_gc_location(), 8'(i));
      end
    end
    repeat (lead) begin
      @(negedge clk);
    end
    core_reset_remaining = CORE_RESET_CYCLES;
    wait_cycles(1);
    wait_core_reset_done();
    resume_after_core_reset();
    relocation_percent = 30;
  endtask

  task automatic core_reset_in_transfer(int offset, bit both);
    axi_operation pending;
    write_register(REG_COUNT_SEG, SPARE_B);
    pending = new(0, REG_COUNT_DAT, 0, 0);
    pending.order = 0;
    axi.submit(pending);
    repeat (offset) begin
      @(posedge clk);
    end
    @(negedge clk);
    core_reset_remaining = CORE_RESET_CYCLES;
    if (both) begin
      axi_reset_remaining = AXI_RESET_CYCLES;
    end
    wait_cycles(1);
    wait_core_reset_done();
    while (!pending.done) begin
      @(posedge clk);
    end
    if (!pending.lost && !(pending.response == SLVERR ||
                           (pending.response == OKAY && pending.read_data[14:0] == 15'(SPARE_B_COUNT)))) begin
      fail($sformatf("COUNT_DAT read across a core reset %0d cycles in: response %0d data %h", offset, pending.response,
                     pending.read_data));
    end
    resume_after_core_reset();
  endtask

  function automatic bit [31:0] fresh_lba_in(int bank, int set);
    bit [31:0] lba;
    do begin
      lba = lba_for(bank, set, 22'($urandom));
    end while (reference.map.exists(lba) || paging.dram.map.exists(lba));
    return lba;
  endfunction

  // the round-robin pointer of every bank starts again at way 0 after a core reset, so each pointer is first
  // moved off way 0 by misses to a set whose ways are all dirty, and the first such miss after the reset must
  // write back way 0
  task automatic pointer_across_core_reset();
    int moved;
    int misses;
    bit [31:0] victim;

    host_mode = HOST_OFF;
    relocation_percent = 0;
    wait_sources_empty(2000);
    wait_quiet(4000);
    set_all_ready();

    // pointers off way 0
    for (int bank = 0; bank < BANKS; bank++) begin
      moved = 1 + bank % (WAYS - 1);
      misses = 0;
      while (reference.cache.pointer[bank] != moved) begin
        if (misses == 4 * WAYS) begin
          fail($sformatf("bench: pointer of bank %0d not at way %0d after %0d misses", bank, moved, misses));
        end
        push_host(fresh_lba_in(bank, 60 + bank));
        wait_quiet(1000);
        misses++;
      end
    end

    core_reset(CORE_RESET_CYCLES);
    resume_after_core_reset();

    // one set of every bank filled with dirty ways
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reference.cache.pointer[bank] != 0) begin
        fail($sformatf("bench: reference pointer of bank %0d at way %0d after a core reset", bank,
                       reference.cache.pointer[bank]));
      end
      for (int way = 0; way < WAYS; way++) begin
        push_host(fresh_lba_in(bank, 90 + bank));
      end
    end
    wait_quiet(2000);

    // the next miss writes back way 0
    south_logging = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      south_log.delete();
      victim = next_victim(bank, 90 + bank);
      if (victim != lba_in_way(bank, 90 + bank, 0)) begin
        fail($sformatf("bench: reference victim of bank %0d is not way 0 after a core reset", bank));
      end
      push_host(fresh_lba_in(bank, 90 + bank));
      wait_quiet(1000);
      void'(find_transfer(SOUTH_WRITEBACK, victim));
    end
    south_logging = 0;
  endtask

  task automatic test_reset();
    longint accepts_before;
    bit [31:0] ctrl_value;
    int saved_segment;
    int saved_page;

    set_all_ready();
    boot();
    write_spares();
    build_pool(600, 8);
    random_traffic_setup();

    // core reset alone in traffic, segment offered through it
    run_traffic(random_range(200, 800));
    supply.offer.set_always();
    core_reset(CORE_RESET_CYCLES);
    resume_after_core_reset();
    for (int lead = 0; lead < 4; lead++) begin
      run_traffic(random_range(50, 150));
      core_reset_under_relocations(lead);
    end

    // axi reset alone in traffic, with the core running on and keeping its registers
    run_traffic(random_range(100, 400));
    accepts_before = host_accepts;
    axi_reset(AXI_RESET_CYCLES);
    read_register(REG_CTRL, ctrl_value);
    if (ctrl_value[2:0] != ctrl_shadow[2:0]) begin
      fail($sformatf("CTRL %h after an axi reset, expected %h", ctrl_value, ctrl_shadow));
    end
    run_traffic(200);
    if (host_accepts == accepts_before) begin
      fail("no host write accepted after an axi reset");
    end

    // both resets together in traffic
    run_traffic(random_range(100, 400));
    @(negedge clk);
    core_reset_remaining = CORE_RESET_CYCLES;
    axi_reset_remaining = AXI_RESET_CYCLES;
    wait_cycles(1);
    wait_core_reset_done();
    resume_after_core_reset();

    // axi reset in each cycle of an indirect count access, until the access completes before the reset
    run_traffic(200);
    measure_transfer();
    for (int offset = 0; offset < 16 || (offset <= transfer_cycles_max + 2 && offset < 48); offset++) begin
      axi_reset_in_transfer(offset, 0);
      axi_reset_in_transfer(offset, 1);
    end
    $display("FIGURE register_transfer_cycles_max %0d", transfer_cycles_max);
    for (int offset = 0; offset <= transfer_cycles_max + 2 && offset < 48; offset++) begin
      axi_reset_before_close(offset);
    end

    // axi reset while a CLOSE waits behind increments in the count store
    host_mode = HOST_OFF;
    relocation_percent = 0;
    wait_sources_empty(2000);
    wait_quiet(4000);
    set_all_ready();
    victim_pattern.set_never();
    saved_segment = gc_segment;
    saved_page = gc_page;
    destination_page = 0;
    for (int offset = 0; offset < 16; offset++) begin
      axi_reset_behind_increments(offset);
    end
    gc_segment = saved_segment;
    gc_page = saved_page;
    random_traffic_setup();

    // core reset, and both resets, in each cycle of an indirect count read
    for (int offset = 0; offset <= transfer_cycles_max + 2 && offset < 48; offset++) begin
      core_reset_in_transfer(offset, offset % 3 == 2);
      run_traffic(random_range(20, 120));
    end

    pointer_across_core_reset();
    final_check(40000);
  endtask

  // a FLUSH right behind the write that clears INTAKE, both queued at once, so the last write accepted is
  // as close to the flush as the register transfer allows
  task automatic flush_behind_intake_clear(int round);
    axi_operation intake_clear;
    axi_operation flush;
    bit [31:0] status;
    location_t location;

    set_intake(1);
    host_mode = HOST_UNIFORM;
    run_traffic(100 + round * 7);
    intake_clear = new(1, REG_CTRL, {ctrl_shadow[31:1], 1'b0}, 4'hF);
    intake_clear.order = 0;
    flush = new(1, REG_COMMAND, 32'h1, 4'hF);
    flush.order = round % 3;
    axi.submit(intake_clear);
    axi.submit(flush);
    while (!intake_clear.done) begin
      @(posedge clk);
    end
    ctrl_shadow[0] = 0;
    intake_closed_at = cycle + 2;
    host_mode = HOST_OFF;
    wait_cycles(2);
    reference.flush();
    while (!flush.done) begin
      @(posedge clk);
    end
    if (intake_clear.lost || intake_clear.response != OKAY || flush.lost || flush.response != OKAY) begin
      fail($sformatf("CTRL and COMMAND writes queued together answered %0d and %0d", intake_clear.response,
                     flush.response));
    end
    host.items.delete();
    do begin
      read_status(status);
    end while (!status[STATUS_FLUSH_DONE]);
    foreach (reference.map[lba]) begin
      if (!paging.dram.lookup(lba, location) || location != reference.map[lba]) begin
        fail($sformatf("lba %h not written back when a FLUSH written behind the INTAKE clear is done", lba));
      end
    end
    wait_decided();
  endtask

  // flush with a write queued behind the miss port, and a quiescent core reset in mid-stream

  task automatic test_flush();
    bit [31:0] status;

    set_all_ready();
    paging.delay_min = 1;
    paging.delay_max = 20;
    boot();

    // writes queue in the banks while the miss port is stalled
    paging.miss_pattern.set_never();
    for (int i = 0; i < 40; i++) begin
      push_host(fresh_lba());
    end
    wait_cycles(200);
    set_intake(0);
    while (reference.host_completions.size() > 0) begin
      @(posedge clk);
    end
    host.items.delete();
    read_status(status);
    if (!status[STATUS_QUEUED]) begin
      fail($sformatf("STATUS %h shows nothing queued behind a stalled miss port", status));
    end
    reference.flush();
    write_register(REG_COMMAND, 32'h1);
    flush_closed_at = cycle + 2;
    write_register(REG_COMMAND, 32'h1);
    wait_cycles(300);
    read_status(status);
    if (!status[STATUS_FLUSH_BUSY] || status[STATUS_FLUSH_DONE]) begin
      fail($sformatf("STATUS %h during a flush held by a stalled miss port", status));
    end
    paging.miss_pattern.set_always();
    do begin
      read_status(status);
    end while (!status[STATUS_FLUSH_DONE]);
    flush_closed_at = NEVER;

    // every write accepted before the flush is in the map-paging block when it is done
    foreach (reference.map[lba_index]) begin
      location_t location;
      if (!paging.dram.lookup(lba_index, location) || location != reference.map[lba_index]) begin
        fail($sformatf("lba %h not written back when FLUSH_DONE is set", lba_index));
      end
    end
    wait_decided();

    // a flush written with intake enabled stops intake until it is done
    set_intake(1);
    host_mode = HOST_UNIFORM;
    relocation_percent = 20;
    run_traffic(500);
    write_register(REG_COMMAND, 32'h1);
    flush_closed_at = cycle + 2;
    wait_cycles(50);
    host_mode = HOST_OFF;
    relocation_percent = 0;
    host.items.delete();
    relocation.items.delete();
    reference.flush();
    set_intake(0);
    do begin
      read_status(status);
    end while (!status[STATUS_FLUSH_DONE] || status[STATUS_QUEUED] || status[STATUS_OUTSTANDING]);
    flush_closed_at = NEVER;
    wait_decided();
    check_map();

    // every write accepted before a FLUSH that follows the INTAKE clear at once is written back
    axi.response_pattern.set_always();
    for (int round = 0; round < 4; round++) begin
      flush_behind_intake_clear(round);
    end
    axi.response_pattern.set_random(70);

    // quiescent core reset with the open segment in mid-stream, counts restored
    set_intake(1);
    host_mode = HOST_UNIFORM;
    relocation_percent = 20;
    run_traffic(1500);
    quiesce(20000);
    check_allocation_registers("segments before a quiescent core reset");
    check_map();
    check_counts();
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    check_allocation_registers("segments after a core reset");
    restore_counts();
    check_counts();
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);
    host_mode = HOST_UNIFORM;
    relocation_percent = 20;
    lba_pool = known_lbas;
    run_traffic(500);
    host_mode = HOST_POOL;
    run_traffic(1000);
    final_check(20000);
  endtask

  // register map

  task automatic expect_response(bit write_access, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                 bit [1:0] expected, string what);
    bit [1:0] response;
    bit lost;
    bit [31:0] read_data;
    if (write_access) begin
      axi_write_raw(address, data, strobe, response, lost);
    end else begin
      axi_read_raw(address, read_data, response, lost);
    end
    if (lost || response != expected) begin
      fail($sformatf("%s: %s of %h answered %0d, expected %0d", what, write_access ? "write" : "read", address, response,
                     expected));
    end
  endtask

  // an axi reset that begins while responses wait with their readys low. The readys rise from the second edge
  // of the reset on, so a response left valid into the reset would transfer.
  task automatic axi_reset_under_responses(bit write_waits, bit read_waits, bit [11:0] write_address,
                                           bit [31:0] write_data, bit [11:0] read_address);
    axi_operation write_access;
    axi_operation read_access;
    longint started;
    bit [1:0] expected;

    axi.response_pattern.set_never();
    if (write_waits) begin
      write_access = new(1, write_address, write_data, 4'hF);
      axi.submit(write_access);
    end
    if (read_waits) begin
      read_access = new(0, read_address, 0, 0);
      axi.submit(read_access);
    end
    expected = {write_waits, read_waits};
    started = cycle;
    do begin
      @(negedge clk);
      if (cycle - started > 200) begin
        fail($sformatf("bench: responses bvalid/rvalid %b%b after 200 cycles, expected %b waiting", axi_bvalid, axi_rvalid,
                       expected));
      end
    end while (({axi_bvalid, axi_rvalid} & expected) != expected);
    if ((write_waits && axi_bresp != OKAY) || (read_waits && axi_rresp != OKAY)) begin
      fail($sformatf("responses waiting before an axi reset: bresp %0d rresp %0d", axi_bresp, axi_rresp));
    end

    axi_response_ready_in_reset = 1;
    axi_reset(AXI_RESET_CYCLES);
    axi_response_ready_in_reset = 0;
    axi.response_pattern.set_random(70);
    if ((axi_responses_at_reset & expected) != expected) begin
      fail($sformatf("bench: responses bvalid/rvalid %b when the axi reset began, expected %b", axi_responses_at_reset,
                     expected));
    end
    if (write_waits) begin
      if (!write_access.lost) begin
        fail("a write whose response waited into an axi reset was not lost");
      end
    end
    if (read_waits) begin
      if (!read_access.lost) begin
        fail("a read whose response waited into an axi reset was not lost");
      end
    end

    // write kept, next accesses complete
    if (write_waits) begin
      expect_register(write_address, write_data, write_address == REG_CTRL ? 32'h7 : 32'hFFF,
                      "register written before an axi reset");
    end
    if (read_waits) begin
      expect_register(REG_ID, ID_VALUE, '1, "ID after an axi reset");
    end
    write_register(REG_COUNT_SEG, 32'h3C5);
    expect_register(REG_COUNT_SEG, 32'h3C5, 32'hFFF, "COUNT_SEG after an axi reset");
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] lba_y;
    int segment_p;
    int segment_q;

    set_all_ready();
    supply.offer.set_never();
    wait_core_reset_done();
    wait_init();

    // values after reset
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, 0, 32'h7, "CTRL after reset");
    expect_register(REG_STATUS, 0, 32'h37F, "STATUS after reset");
    expect_register(REG_OPEN, 0, '1, "OPEN after reset");
    expect_register(REG_PENDING, 0, '1, "PENDING after reset");
    expect_register(REG_COUNT_SEG, 0, 32'hFFF, "COUNT_SEG after reset");
    expect_register(REG_COUNT_DAT, 0, 32'hFFFF, "COUNT_DAT after reset");
    expect_register(REG_HOSTS, 0, '1, "HOSTS after reset");
    expect_register(REG_RELOCS, 0, '1, "RELOCS after reset");
    expect_register(REG_HITS, 0, '1, "HITS after reset");
    expect_register(REG_MISSES, 0, '1, "MISSES after reset");
    expect_register(REG_WBACKS, 0, '1, "WBACKS after reset");
    expect_register(REG_SENSOR, 0, 32'h8000_0000, "SENSOR after reset");

    // write-only registers read zero, read-only registers ignore writes
    expect_register(REG_COMMAND, 0, '1, "COMMAND read");
    expect_register(REG_CLOSE, 0, '1, "CLOSE read");
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    write_register(REG_OPEN, 32'hFFFF_FFFF);
    write_register(REG_BUFFER, 32'hFFFF_FFFF);
    write_register(REG_PENDING, 32'hFFFF_FFFF);
    write_register(REG_HOSTS, 32'hFFFF_FFFF);
    write_register(REG_RELOCS, 32'hFFFF_FFFF);
    write_register(REG_HITS, 32'hFFFF_FFFF);
    write_register(REG_MISSES, 32'hFFFF_FFFF);
    write_register(REG_WBACKS, 32'hFFFF_FFFF);
    write_register(REG_SENSOR, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFDF);
    expect_register(REG_OPEN, 0, '1, "OPEN after a write");
    expect_register(REG_PENDING, 0, '1, "PENDING after a write");
    expect_register(REG_HOSTS, 0, '1, "HOSTS after a write");
    expect_register(REG_HITS, 0, '1, "HITS after a write");
    expect_register(REG_WBACKS, 0, '1, "WBACKS after a write");
    expect_register(REG_SENSOR, 0, 32'h8000_0000, "SENSOR after a write");
    expect_register(REG_STATUS, 0, 32'h37F, "STATUS after a write");

    // read-write registers
    set_ctrl(32'h6);
    expect_register(REG_CTRL, 32'h6, 32'h7, "CTRL");
    set_ctrl(32'h0);
    write_register(REG_COUNT_SEG, 32'h123);
    expect_register(REG_COUNT_SEG, 32'h123, 32'hFFF, "COUNT_SEG");
    write_count(32'h123, 1, 77);
    expect_count(32'h123, "COUNT_DAT write");
    census_exempt[32'h123] = 1;
    close_segment(32'h124);
    census_exempt[32'h124] = 1;
    expect_count(32'h124, "CLOSE");

    // error responses with no effect
    write_register(REG_COUNT_SEG, 32'h123);
    expect_response(0, 12'h040, 0, 0, SLVERR, "outside the map");
    expect_response(0, 12'hFFC, 0, 0, SLVERR, "outside the map");
    expect_response(0, 12'h006, 0, 0, SLVERR, "unaligned");
    expect_response(1, 12'h041, 0, 4'hF, SLVERR, "unaligned");
    expect_response(1, 12'h100, 0, 4'hF, SLVERR, "outside the map");
    expect_response(1, REG_CTRL, 32'h7, 4'b0011, SLVERR, "partial strobe");
    expect_response(1, REG_CTRL, 32'h7, 4'b0000, SLVERR, "empty strobe");
    expect_response(1, REG_COUNT_SEG, 32'h7, 4'b1110, SLVERR, "partial strobe");
    expect_register(REG_CTRL, 0, 32'h7, "CTRL after refused writes");
    expect_register(REG_COUNT_SEG, 32'h123, 32'hFFF, "COUNT_SEG after a refused write");

    // axi reset with responses waiting
    axi_reset_under_responses(1, 1, REG_COUNT_SEG, 32'h2A5, REG_CTRL);
    axi_reset_under_responses(1, 0, REG_CTRL, 32'h4, REG_ID);
    set_ctrl(32'h0);
    axi_reset_under_responses(0, 1, REG_CTRL, 0, REG_COUNT_SEG);
    write_register(REG_COUNT_SEG, 32'h123);

    // traffic, then exact counters and allocation registers
    supply.offer.set_always();
    while (reference.allocator.held() < 3) begin
      @(posedge clk);
    end
    check_allocation_registers("segments supplied");
    set_intake(1);
    host_mode = HOST_UNIFORM;
    relocation_percent = 20;
    run_traffic(400);
    host_mode = HOST_OFF;
    relocation_percent = 0;
    wait_quiet(3000);
    wait_cycles(10);
    check_counters();
    check_allocation_registers("segments after traffic");

    // releases outstanding and relocations pending
    paging.hold = 1;
    for (int i = 0; i < 5; i++) begin
      push_host(fresh_lba());
    end
    preload(fresh_lba(), location_for(5, 3));
    lba_y = known_lbas[known_lbas.size() - 1];
    write_count(5, 1, 1);
    push_relocation(lba_y, reference.map[lba_y], next_gc_location(), 8'h77);
    while (reference.south_requests.size() > 0 || host.pending() > 0 || relocation.pending() > 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    read_register(REG_PENDING, value);
    if (value[15:0] != 16'(paging.outstanding()) || value[31:16] != 16'(reference.relocations_open)) begin
      fail($sformatf("PENDING %h, expected %0d releases and %0d relocations", value, paging.outstanding(),
                     reference.relocations_open));
    end
    expect_register(REG_STATUS, 32'h10, 32'h18, "OUTSTANDING with releases held");
    paging.hold = 0;
    wait_quiet(2000);

    // a completion waiting shows as queued
    completion_pattern.set_never();
    push_host(fresh_lba());
    wait_cycles(30);
    expect_register(REG_STATUS, 32'h8, 32'h8, "QUEUED with a completion waiting");
    completion_pattern.set_always();
    wait_quiet(2000);

    // a decrement below zero sets COUNT_ERROR, which clears on a written one
    segment_p = 6;
    preload(fresh_lba(), location_for(segment_p, 0));
    lba_y = known_lbas[known_lbas.size() - 1];
    write_count(segment_p, 1, 0);
    census_exempt[segment_p] = 1;
    push_host(lba_y);
    wait_quiet(2000);
    wait_idle_status(1000);
    if (!reference.count_error) begin
      fail("bench: reference shows no count error");
    end
    expect_register(REG_STATUS, 32'h20, 32'h20, "COUNT_ERROR after a decrement at zero");
    expect_count(segment_p, "count left unchanged by a refused decrement");
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h20, 32'h20, "COUNT_ERROR after writing zero");
    write_register(REG_STATUS, 32'h20);
    reference.count_error = 0;
    expect_register(REG_STATUS, 32'h0, 32'h20, "COUNT_ERROR after writing one");

    // an increment above 16,384 likewise
    segment_q = 7;
    write_count(segment_q, 0, PAGES);
    census_exempt[segment_q] = 1;
    push_relocation(lba_y, reference.map[lba_y], location_for(segment_q, 5), 8'h78);
    wait_quiet(2000);
    wait_idle_status(1000);
    expect_register(REG_STATUS, 32'h20, 32'h20, "COUNT_ERROR after an increment past 16,384");
    expect_count(segment_q, "count left unchanged by a refused increment");
    write_register(REG_STATUS, 32'h20);
    reference.count_error = 0;

    // accesses while the core initializes
    core_reset(CORE_RESET_CYCLES);
    expect_response(0, REG_ID, 0, 0, OKAY, "ID while initializing");
    expect_response(0, REG_STATUS, 0, 0, OKAY, "STATUS while initializing");
    expect_response(0, REG_CTRL, 0, 0, SLVERR, "CTRL while initializing");
    expect_response(1, REG_CTRL, 32'h1, 4'hF, SLVERR, "CTRL while initializing");
    expect_response(1, REG_COUNT_DAT, 32'h1, 4'hF, SLVERR, "COUNT_DAT while initializing");
    wait_init();
    expect_register(REG_CTRL, 0, 32'h7, "CTRL after a refused write while initializing");
    expect_register(REG_HOSTS, 0, '1, "HOSTS after a core reset");
    restore_counts();
    write_count(32'h123, 1, 77);
    write_count(32'h124, 1, 0);
    write_count(segment_p, 1, reference.count[segment_p]);
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);
    host_mode = HOST_UNIFORM;
    run_traffic(300);
    census_valid = 0;
    final_check(20000);
  endtask

  // one lba on both south ports

  function automatic bit [31:0] lba_in_way(int bank, int set, int way);
    return hash_inverse({reference.cache.ways[bank][set][way].map_tag, set[7:0], bank[1:0]});
  endfunction

  // the lba that the next miss to a set evicts, which needs every way valid and dirty
  function automatic bit [31:0] next_victim(int bank, int set);
    for (int way = 0; way < WAYS; way++) begin
      if (!reference.cache.ways[bank][set][way].valid || !reference.cache.ways[bank][set][way].dirty) begin
        fail($sformatf("bench: way %0d of set %0d in bank %0d is free or clean", way, set, bank));
      end
    end
    return lba_in_way(bank, set, reference.cache.pointer[bank]);
  endfunction

  function automatic int find_transfer(south_kind_t kind, bit [31:0] lba);
    foreach (south_log[i]) begin
      if (south_log[i].kind == kind && south_log[i].lba == lba) begin
        return i;
      end
    end
    fail($sformatf("no %s of lba %h was transferred", kind.name(), lba));
    return -1;
  endfunction

  task automatic wait_offered(bit miss_port, bit [31:0] lba, int limit);
    longint started;
    started = cycle;
    do begin
      @(negedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("no %s of lba %h offered within %0d cycles", miss_port ? "miss request" : "writeback", lba, limit));
      end
    end while (!(miss_port ? miss_valid && miss_lba == lba : wb_valid && wb_lba == lba));
  endtask

  // the port of the older request stays not ready, and the younger one of the same lba must not be offered
  task automatic watch_not_offered(int cycles, bit miss_port, bit [31:0] lba, string what);
    repeat (cycles) begin
      @(negedge clk);
      if (miss_port ? miss_valid && miss_lba == lba : wb_valid && wb_lba == lba) begin
        fail($sformatf("%s (lba %h) offered while the older request waits", what, lba));
      end
    end
  endtask

  task automatic start_flush();
    reference.flush();
    write_register(REG_COMMAND, 32'h1);
    flush_closed_at = cycle + 2;
  endtask

  task automatic wait_flush_done(int limit);
    bit [31:0] status;
    longint started;
    started = cycle;
    do begin
      read_status(status);
      if (cycle - started > limit) begin
        fail($sformatf("STATUS %h: flush not done after %0d cycles", status, limit));
      end
    end while (!status[STATUS_FLUSH_DONE]);
    flush_closed_at = NEVER;
  endtask

  // a writeback that carries a location the cache has replaced. First the flush case: the flush writeback
  // waits on its port while the lba is offered again. A single dirty way is flushed, so the walk can end with
  // its writeback still queued. Then an evicted lba is written again while its writeback waits, so the lookup
  // waits behind a writeback of a replaced location.
  task automatic superseded_writeback(bit [31:0] group[$], int bank, int set, bit [31:0] newcomer);
    bit [31:0] lba;
    location_t replaced;
    location_t latest;
    longint flush_started;
    longint accepted_at;
    int writeback;
    int lookup;
    location_t location;

    // flush writeback held
    south_log.delete();
    lba = group[0];
    push_host(lba);
    wait_quiet(1000);
    set_intake(0);
    paging.writeback_pattern.set_never();
    start_flush();
    flush_started = cycle;
    wait_offered(0, lba, 4000);
    flush_closed_at = NEVER;
    set_intake(1);
    push_host(lba);

    // held until the write is taken or well after the walk over every set has ended
    while (host.pending() > 0 && cycle - flush_started < 4000) begin
      @(posedge clk);
    end
    paging.writeback_pattern.set_always();
    wait_flush_done(4000);
    wait_quiet(1000);
    writeback = find_transfer(SOUTH_WRITEBACK, lba);
    if (!paging.dram.lookup(lba, location) || location != south_log[writeback].location ||
        reference.map[lba] == location) begin
      fail($sformatf("lba %h after its flush writeback of %h and a later write: map-paging block %h, cache %h", lba,
                     south_log[writeback].location, location, reference.map[lba]));
    end

    // evicted writeback held while the lba is written again
    for (int i = 1; i < group.size(); i++) begin
      push_host(group[i]);
    end
    wait_quiet(1000);
    south_log.delete();
    lba = next_victim(bank, set);
    replaced = reference.map[lba];
    paging.writeback_pattern.set_never();
    push_host(newcomer);
    wait_offered(0, lba, 200);
    push_host(lba);
    while (host.pending() > 0) begin
      @(posedge clk);
    end
    accepted_at = cycle;
    latest = reference.map[lba];
    watch_not_offered(100, 1, lba, "lookup of an lba written again behind its writeback");
    paging.writeback_pattern.set_always();
    wait_quiet(1000);
    writeback = find_transfer(SOUTH_WRITEBACK, lba);
    lookup = find_transfer(SOUTH_LOOKUP, lba);
    if (south_log[writeback].location != replaced || south_log[writeback].cycle <= accepted_at) begin
      fail($sformatf("writeback of lba %h carried %h at %0d, expected the replaced %h after the write at %0d", lba,
                     south_log[writeback].location, south_log[writeback].cycle, replaced, accepted_at));
    end
    if (south_log[lookup].cycle <= south_log[writeback].cycle || !south_log[lookup].mapped ||
        south_log[lookup].found != replaced) begin
      fail($sformatf("lookup of lba %h at %0d found %0d:%h, expected the replaced %h written back at %0d", lba,
                     south_log[lookup].cycle, south_log[lookup].mapped, south_log[lookup].found, replaced,
                     south_log[writeback].cycle));
    end

    // the map is exact after a flush at quiescence, and the replaced location's segment has lost one
    set_intake(0);
    start_flush();
    wait_flush_done(4000);
    wait_quiet(1000);
    if (!paging.dram.lookup(lba, location) || location != latest) begin
      fail($sformatf("lba %h maps to %h after a flush at quiescence, expected %h", lba, location, latest));
    end
    expect_count(segment_of(replaced), "segment of a superseded writeback");
    expect_count(segment_of(latest), "segment of the latest location");
    set_intake(1);
  endtask

  // a flush writeback of an lba whose lookup waits, with the writeback port ready
  task automatic writeback_behind_lookup_flush(bit [31:0] lba);
    location_t previous;
    int writeback;
    int lookup;

    south_log.delete();
    previous = reference.map[lba];
    paging.miss_pattern.set_never();
    push_host(lba);
    wait_offered(1, lba, 200);
    set_intake(0);
    start_flush();
    watch_not_offered(400, 0, lba, "flush writeback ahead of the lookup of its lba");
    paging.miss_pattern.set_always();
    wait_flush_done(4000);
    wait_quiet(1000);
    writeback = find_transfer(SOUTH_WRITEBACK, lba);
    lookup = find_transfer(SOUTH_LOOKUP, lba);
    if (south_log[writeback].cycle <= south_log[lookup].cycle || !south_log[lookup].mapped ||
        south_log[lookup].found != previous) begin
      fail($sformatf("lookup of lba %h at %0d found %0d:%h, expected %h ahead of the flush writeback at %0d", lba,
                     south_log[lookup].cycle, south_log[lookup].mapped, south_log[lookup].found, previous,
                     south_log[writeback].cycle));
    end
    set_intake(1);
  endtask

  // an lba installed in the way under the pointer of a clean set, then evicted while its lookup waits in the
  // queue behind the lookup of another lba
  task automatic writeback_behind_lookup_eviction(int bank, int set, bit [31:0] lba, bit [31:0] newcomer,
                                                  bit [31:0] ahead);
    int pointer;
    location_t previous;
    int writeback;
    int lookup;

    south_log.delete();
    pointer = reference.cache.pointer[bank];
    for (int way = 0; way < WAYS; way++) begin
      if (!reference.cache.ways[bank][set][way].valid || reference.cache.ways[bank][set][way].dirty) begin
        fail($sformatf("bench: way %0d of set %0d in bank %0d is not valid and clean", way, set, bank));
      end
    end
    for (int way = 0; way < pointer; way++) begin
      push_host(lba_in_way(bank, set, way));
    end
    wait_quiet(1000);
    previous = reference.map[lba];
    paging.miss_pattern.set_never();
    push_host(ahead);
    wait_offered(1, ahead, 200);
    push_host(lba);
    while (host.pending() > 0 || reference.host_completions.size() > 0) begin
      @(posedge clk);
    end
    if (reference.cache.find(bank, set, map_tag_of(lba)) != pointer) begin
      fail($sformatf("bench: lba %h not installed in way %0d under the pointer", lba, pointer));
    end
    for (int way = pointer + 1; way < WAYS; way++) begin
      push_host(lba_in_way(bank, set, way));
    end
    push_host(newcomer);
    while (host.pending() > 0) begin
      @(posedge clk);
    end
    watch_not_offered(100, 0, lba, "writeback of an evicted lba ahead of its lookup");
    paging.miss_pattern.set_always();
    wait_quiet(1000);
    writeback = find_transfer(SOUTH_WRITEBACK, lba);
    lookup = find_transfer(SOUTH_LOOKUP, lba);
    if (south_log[writeback].cycle <= south_log[lookup].cycle || !south_log[lookup].mapped ||
        south_log[lookup].found != previous) begin
      fail($sformatf("lookup of lba %h at %0d found %0d:%h, expected %h ahead of the writeback at %0d", lba,
                     south_log[lookup].cycle, south_log[lookup].mapped, south_log[lookup].found, previous,
                     south_log[writeback].cycle));
    end
  endtask

  // a relocation of an lba whose writeback waits in the queue behind another writeback, with the miss port ready
  task automatic relocate_behind_writeback(bit [31:0] group[$], int bank, int set, bit [31:0] first_newcomer,
                                          bit [31:0] second_newcomer);
    bit [31:0] lba;
    location_t current;
    location_t target;
    location_t location;
    int writeback;
    int relocate;

    foreach (group[i]) begin
      push_host(group[i]);
    end
    wait_quiet(1000);
    south_log.delete();
    paging.writeback_pattern.set_never();
    lba = next_victim(bank, set);
    push_host(first_newcomer);
    wait_offered(0, lba, 200);
    lba = next_victim(bank, set);
    current = reference.map[lba];
    push_host(second_newcomer);
    while (find_south(first_newcomer) >= 0 || find_south(second_newcomer) >= 0) begin
      @(posedge clk);
    end
    gc_segment = supply.take_fresh();
    gc_page = 0;
    target = next_gc_location();
    push_relocation(lba, current, target, 8'h5A);
    while (relocation.pending() > 0) begin
      @(posedge clk);
    end
    watch_not_offered(100, 1, lba, "relocate of an evicted lba ahead of its writeback");
    paging.writeback_pattern.set_always();
    wait_quiet(1000);
    writeback = find_transfer(SOUTH_WRITEBACK, lba);
    relocate = find_transfer(SOUTH_RELOCATE, lba);
    if (south_log[relocate].cycle <= south_log[writeback].cycle || !south_log[relocate].mapped ||
        south_log[relocate].found != current) begin
      fail($sformatf("relocate of lba %h at %0d found %0d:%h, expected %h written back at %0d", lba,
                     south_log[relocate].cycle, south_log[relocate].mapped, south_log[relocate].found, current,
                     south_log[writeback].cycle));
    end
    if (!paging.dram.lookup(lba, location) || location != target) begin
      fail($sformatf("relocation of lba %h from %h to %h not committed: the map-paging block holds %h", lba, current,
                     target, location));
    end
  endtask

  // one host write a cycle to random lbas with every release held, until the releases outstanding reach the most
  // that PENDING holds; the miss port then waits for a release while writes are still offered
  task automatic release_limit();
    longint lookups_before;
    longint lookups;
    longint progress_at;
    longint drain_started;
    int high;
    int low;
    bit [31:0] value;
    bit [31:0] status;

    wait_quiet(1000);
    set_all_ready();
    paging.hold = 1;
    host_mode = HOST_UNIFORM;
    lookups_before = misses_seen;
    lookups = 0;
    progress_at = cycle;
    while (lookups < RELEASE_LIMIT) begin
      @(posedge clk);
      if (misses_seen - lookups_before != lookups) begin
        lookups = misses_seen - lookups_before;
        progress_at = cycle;
      end
      if (cycle - progress_at > 1000) begin
        fail($sformatf("miss port stopped after %0d lookups with every release held, expected %0d", lookups,
                       RELEASE_LIMIT));
      end
    end

    // full count, miss port waiting
    read_register(REG_PENDING, value);
    if (value[15:0] != 16'(RELEASE_LIMIT)) begin
      fail($sformatf("PENDING %h after %0d lookups with every release held", value, RELEASE_LIMIT));
    end
    read_status(status);
    if (!status[STATUS_OUTSTANDING]) begin
      fail($sformatf("STATUS %h shows no release outstanding after %0d lookups", status, RELEASE_LIMIT));
    end
    repeat (400) begin
      @(negedge clk);
      if (miss_valid) begin
        fail($sformatf("miss request kind %0d lba %h offered with %0d releases outstanding and none given", miss_kind,
                       miss_lba, RELEASE_LIMIT));
      end
    end
    if (!host_valid) begin
      fail("bench: no host write offered while the miss port waits");
    end
    read_register(REG_PENDING, value);
    read_status(status);
    if (value[15:0] != 16'(RELEASE_LIMIT) || !status[STATUS_OUTSTANDING]) begin
      fail($sformatf("PENDING %h STATUS %h with the miss port waiting for a release", value, status));
    end

    // every release, each drawn from the 16 oldest; the last lookups go out behind the first releases
    host_mode = HOST_OFF;
    paging.window = 16;
    paging.hold = 0;
    drain_started = cycle;
    while (host.pending() > 0 || reference.south_requests.size() > 0) begin
      @(posedge clk);
      if (cycle - drain_started > 2000) begin
        fail($sformatf("%0d host writes and %0d south requests still wait %0d cycles after the first release",
                       host.pending(), reference.south_requests.size(), cycle - drain_started));
      end
    end

    // PENDING follows the releases down, and OUTSTANDING holds to the last one
    while (paging.outstanding() > 0) begin
      high = paging.outstanding();
      read_register(REG_PENDING, value);
      low = paging.outstanding();
      if (int'(value[15:0]) > high || int'(value[15:0]) < low) begin
        fail($sformatf("PENDING %h while the releases outstanding fell from %0d to %0d", value, high, low));
      end
      read_status(status);
      low = paging.outstanding();
      if (low > 0 && !status[STATUS_OUTSTANDING]) begin
        fail($sformatf("STATUS %h shows no release outstanding with %0d outstanding", status, low));
      end
      if (cycle - drain_started > 2 * RELEASE_LIMIT) begin
        fail($sformatf("%0d releases still outstanding %0d cycles after the first", low, cycle - drain_started));
      end
      if (low > 600) begin
        wait_cycles(low - 512 > 4096 ? 4096 : low - 512);
      end
    end
    wait_cycles(8);
    read_status(status);
    if (status[STATUS_OUTSTANDING]) begin
      fail($sformatf("STATUS %h shows a release outstanding after the last release", status));
    end
    expect_register(REG_PENDING, 0, '1, "PENDING after the last release");
    paging.window = 0;
    wait_quiet(1000);
  endtask

  // the lbas of the first three cases are mapped in segment 0 before the reset, so their lookups decrement the
  // segment whose number the count store's empty merge entries carry
  task automatic test_south();
    bit [31:0] superseded_group[$];
    bit [31:0] eviction_group[$];
    bit [31:0] relocation_group[$];
    bit [31:0] flushed;
    bit [31:0] evicted;

    set_all_ready();
    paging.delay_min = 1;
    paging.delay_max = 8;
    wait_core_reset_done();
    wait_init();
    for (int i = 0; i < 8; i++) begin
      superseded_group.push_back(lba_for(1, 17, 22'(1000 + i)));
      eviction_group.push_back(lba_for(2, 40, 22'(2000 + i)));
      relocation_group.push_back(lba_for(0, 99, 22'(3000 + i)));
      preload(superseded_group[i], location_for(0, i));
      preload(eviction_group[i], location_for(0, 8 + i));
    end
    flushed = lba_for(3, 3, 22'(4000));
    evicted = lba_for(2, 40, 22'(2100));
    preload(flushed, location_for(0, 16));
    preload(evicted, location_for(0, 17));
    restore_preloaded(0, 0);
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);
    south_logging = 1;

    superseded_writeback(superseded_group, 1, 17, lba_for(1, 17, 22'(1100)));
    foreach (eviction_group[i]) begin
      push_host(eviction_group[i]);
    end
    wait_quiet(1000);
    writeback_behind_lookup_flush(flushed);
    writeback_behind_lookup_eviction(2, 40, evicted, lba_for(2, 40, 22'(2200)), lba_for(3, 50, 22'(4100)));
    relocate_behind_writeback(relocation_group, 0, 99, lba_for(0, 99, 22'(3100)), lba_for(0, 99, 22'(3101)));

    south_logging = 0;
    release_limit();
    final_check(20000);
  endtask

  // COUNT_DAT writes while the written segment's releases arrive. Host writes of lbas mapped in segment S and
  // relocations from their new pages in O to G alternate, and O, G and S share one count bank, so its queue
  // takes an increment in every cycle, the side lane waits and the release path backs up behind it. Every
  // release of S that transferred before the W beat was made before the write and must be overwritten, and
  // every one that transferred once the response was offered must apply on top.
  localparam int COUNT_WRITE_LBAS = 9000;
  localparam int COUNT_WRITE_GROUP = 40;

  bit count_write_running;
  bit count_write_traffic;

  task automatic count_write_feed(bit [31:0] lbas[$], int source, int open_segment);
    int next;
    bit [31:0] offered[$];
    bit [31:0] written[$];
    bit [31:0] lba;

    next = 0;
    while (count_write_running) begin
      @(posedge clk);
      while (offered.size() > 0 && segment_of(reference.map[offered[0]]) != source) begin
        written.push_back(offered.pop_front());
      end
      if (!count_write_traffic) begin
        continue;
      end
      if (host.items.size() < 2) begin
        if (next >= lbas.size()) begin
          fail($sformatf("bench: all %0d lbas of segment %0d written", lbas.size(), source));
        end
        push_host(lbas[next]);
        offered.push_back(lbas[next]);
        next++;
      end
      if (relocation.items.size() < 2 && written.size() > 0) begin
        lba = written.pop_front();
        if (segment_of(reference.map[lba]) != open_segment) begin
          fail($sformatf("bench: lba %h written to %h, outside segment %0d", lba, reference.map[lba], open_segment));
        end
        push_relocation(lba, reference.map[lba], next_gc_location(), 8'($urandom));
      end
    end
  endtask

  function automatic int releases_from(longint first_edge);
    int releases;
    releases = 0;
    foreach (watched_releases[i]) begin
      if (watched_releases[i] >= first_edge) begin
        releases++;
      end
    end
    return releases;
  endfunction

  task automatic test_countwrite();
    int bank;
    int open_segment;
    int spare_segment;
    int destination;
    int source;
    bit [31:0] lbas[$];
    int rounds;
    int written_count;
    int extra_cycles;
    longint started;
    axi_operation write;
    bit [31:0] data;
    int value;
    int applied;
    int at_beat;
    int after_response;

    set_all_ready();
    victim_pattern.set_never();
    paging.delay_min = 0;
    paging.delay_max = 3;
    supply.fresh = 0;
    wait_core_reset_done();
    wait_init();

    // four segments of one count bank, S restored as after a core reset
    bank = random_range(0, 7);
    open_segment = 8 * COUNT_WRITE_GROUP + bank;
    spare_segment = 8 * (COUNT_WRITE_GROUP + 1) + bank;
    destination = 8 * (COUNT_WRITE_GROUP + 2) + bank;
    source = 8 * (COUNT_WRITE_GROUP + 3) + bank;
    for (int page = 0; page < COUNT_WRITE_LBAS; page++) begin
      lbas.push_back(fresh_lba());
      preload(lbas[page], location_for(source, page));
    end
    restore_preloaded(source, source);

    // the count of S is written over while its releases are in flight, so it no longer follows its residents
    census_exempt[source] = 1;

    supply.pool.push_back(open_segment);
    supply.pool.push_back(spare_segment);
    while (reference.allocator.held() < 2) begin
      @(posedge clk);
    end
    set_intake(1);
    write_register(REG_COUNT_SEG, source);

    gc_segment = destination;
    gc_page = 0;
    watched_segment = source;
    count_write_running = 1;
    fork
      count_write_feed(lbas, source, open_segment);
    join_none

    rounds = random_range(4, 8);
    for (int round = 0; round < rounds; round++) begin
      written_count = random_range(6000, 8000);
      extra_cycles = random_range(0, 100);
      watched_releases.delete();
      count_write_traffic = 1;
      wait_cycles(random_range(20, 200));

      // the write goes out on the axi edge after one that took a release of S and left rls_ready low
      started = cycle;
      do begin
        @(negedge clk);
        if (cycle - started > 5000) begin
          fail($sformatf("no release of segment %0d transferred with rls_ready low after it in %0d cycles", source,
                         cycle - started));
        end
      end while (!(axi_clk && !rls_ready && watched_releases.size() > 0 && watched_releases[$] == cycle));
      write = new(1, REG_COUNT_DAT, {16'b0, 1'b1, 15'(written_count)}, 4'hF);
      write.order = 0;
      axi.submit(write);
      while (!write.done) begin
        @(posedge clk);
      end
      if (write.lost || write.response != OKAY) begin
        fail($sformatf("COUNT_DAT write of %0d answered %0d lost %0d", written_count, write.response, write.lost));
      end
      wait_cycles(extra_cycles);

      // every release back and every update applied
      count_write_traffic = 0;
      wait_quiet(4000);
      wait_idle_status(1000);
      read_register(REG_COUNT_DAT, data);
      value = int'(data[14:0]);
      applied = written_count - value;
      at_beat = releases_from(write.data_cycle);
      after_response = releases_from(write.response_offered_cycle);
      $display("countwrite round %0d: segment %0d written %0d at W beat edge %0d, response offered at edge %0d, %0d more cycles; releases of the segment at or after the W beat %0d, at or after the response %0d; COUNT_DAT reads %0d (%0d applied)",
               round, source, written_count, write.data_cycle, write.response_offered_cycle, extra_cycles, at_beat,
               after_response, value, applied);
      if (!data[15] || applied < after_response || applied > at_beat) begin
        fail($sformatf("COUNT_DAT of segment %0d reads count %0d closed %0d after a write of %0d, so %0d decrements applied on top of it, expected %0d to %0d: %0d releases of the segment transferred at or after the W beat (edge %0d), %0d at or after the response was first offered (edge %0d)",
                       source, value, data[15], written_count, applied, after_response, at_beat, at_beat,
                       write.data_cycle, after_response, write.response_offered_cycle));
      end
      reference.write_count(source, 1, value);
    end

    count_write_running = 0;
    watched_segment = -1;
    gc_segment = -1;
    final_check(40000);
  endtask

  // sensor readings

  task automatic enable_sensor(bit mode);
    set_ctrl({ctrl_shadow[31:3], mode, 1'b1, ctrl_shadow[0]});
    sensor_check_after = cycle;
    sensor_pulses = 0;
    sensor_enabled = 1;
  endtask

  task automatic test_sensor();
    longint pulses_before;

    boot();
    vam_sensor_pkg::temperature_code = 12'h5A3;
    vam_sensor_pkg::droop_code = 12'h2C7;
    enable_sensor(0);
    wait_cycles(200);
    if (sensor_pulses < 10) begin
      fail($sformatf("%0d sensor readings in 200 cycles", sensor_pulses));
    end
    expect_register(REG_SENSOR, 32'h8000_05A3, 32'h8000_1FFF, "SENSOR in thermal mode");

    enable_sensor(1);
    sensor_enabled = 0;
    wait_cycles(100);
    sensor_enabled = 1;
    sensor_pulses = 0;
    wait_cycles(100);
    if (sns_mode != 1) begin
      fail("sns_mode still thermal after the mode changed");
    end
    expect_register(REG_SENSOR, 32'h8000_12C7, 32'h8000_1FFF, "SENSOR in droop mode");

    // new codes reach the port after the readings in flight
    vam_sensor_pkg::droop_code = 12'hABC;
    sensor_check_after = cycle + 48;
    wait_cycles(100);
    expect_register(REG_SENSOR, 32'h8000_1ABC, 32'h8000_1FFF, "SENSOR after a new code");

    // no readings without SENSE
    set_ctrl({ctrl_shadow[31:2], 1'b0, ctrl_shadow[0]});
    wait_cycles(48);
    sensor_enabled = 0;
    pulses_before = sensor_pulses;
    wait_cycles(200);
    if (sensor_pulses != pulses_before) begin
      fail("sensor readings with SENSE clear");
    end

    // test_mode high clocks the sensor registers from clk, and readings still arrive every 16 cycles. The select
    // rises while clk is low, so the clock mux gives no extra rising edge. It falls back with SENSE clear and
    // no reading in flight.
    vam_sensor_pkg::temperature_code = 12'h6D2;
    @(negedge clk);
    test_mode = 1;
    enable_sensor(0);
    wait_cycles(100);
    if (sensor_pulses < 5) begin
      fail($sformatf("%0d sensor readings in 100 cycles with test_mode high", sensor_pulses));
    end
    expect_register(REG_SENSOR, 32'h8000_06D2, 32'h8000_1FFF, "SENSOR with test_mode high");
    set_ctrl({ctrl_shadow[31:2], 1'b0, ctrl_shadow[0]});
    wait_cycles(48);
    sensor_enabled = 0;
    @(negedge clk);
    test_mode = 0;

    // a minimum-length core reset while sensing, then a reading reaches the register
    enable_sensor(0);
    wait_cycles(100);
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    expect_register(REG_SENSOR, 0, 32'h8000_0000, "SENSOR after a core reset");
    wait_cycles(200);
    vam_sensor_pkg::temperature_code = 12'h3E1;
    enable_sensor(0);
    wait_cycles(120);
    if (sensor_pulses < 5) begin
      fail("no sensor reading after a core reset");
    end
    expect_register(REG_SENSOR, 32'h8000_03E1, 32'h8000_1FFF, "SENSOR after a core reset");
    restore_counts();
    while (reference.allocator.held() == 0) begin
      @(posedge clk);
    end
    set_intake(1);
    host_mode = HOST_UNIFORM;
    run_traffic(300);
    final_check(20000);
  endtask

  // a list of tests runs them one after the other, each later one from a core reset
  task automatic run_test();
    string names[$];
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset(CORE_RESET_CYCLES);
      end
      run_one_test(names[i]);
    end
  endtask

  task automatic run_one_test(string name);
    case (name)
      "workload": test_workload();
      "hits": test_hits();
      "reloc": test_reloc();
      "sameset": test_sameset();
      "stall": test_stall();
      "gc": test_gc();
      "victim": test_victim();
      "bus": test_bus();
      "reset": test_reset();
      "flush": test_flush();
      "regs": test_regs();
      "sensor": test_sensor();
      "south": test_south();
      "countwrite": test_countwrite();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask


  initial begin
    setup();
    fork
      run_clocks();
    join_none
    fork
      begin
        #(period_ns * 400000.0);
        fail($sformatf("watchdog: the run did not finish (%0d host writes, %0d relocations accepted, %0d segments held, axi %s)",
                       host_accepts, relocation_accepts, reference.allocator.held(), axi.idle() ? "idle" : "busy"));
      end
    join_none
    run_test();
    pass();
  end

endmodule
