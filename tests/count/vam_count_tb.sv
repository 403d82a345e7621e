`timescale 1ns/1ps
module vam_count_tb;
  import vam_pkg::RLS_MAPPED;
  import vam_pkg::RLS_UNMAPPED;
  import vam_pkg::RLS_RELOCATED;
  import vam_pkg::RLS_DROPPED;

  localparam int BANK_SOURCES = 4;
  localparam int RELEASE = 4;
  localparam int SOURCES = 5;
  localparam int EVERY_SOURCE = 5;
  localparam int OTHERS = 3;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  // where a decrement of S waits when an access arrives
  localparam int AT_BANK_SKID = 0;
  localparam int AT_BANK_REGISTER = 1;
  localparam int AT_RELEASE_SKID = 2;
  localparam int AT_RELEASE_REGISTER = 3;
  localparam int AT_RELEASE_BUFFER = 4;
  localparam int POSITIONS = 5;
  localparam int AT_RANDOM = 5;

  localparam int DONE_GUARD = 2000;

  logic             clk = 1'b0;
  logic             reset = 1'b1;

  logic             inc_valid = 1'b0;
  logic [11:0]      inc_seg = '0;
  logic             inc_room;
  logic [3:0]       bank_dec_valid;
  logic [3:0]       bank_dec_ready;
  logic [3:0][11:0] bank_dec_seg;
  logic             release_dec_valid;
  logic             release_dec_ready;
  logic [11:0]      release_dec_seg;
  logic [1:0]       release_dec_queued;
  logic             control_valid = 1'b0;
  logic [1:0]       control_op = OP_READ;
  logic [11:0]      control_seg = '0;
  logic [15:0]      control_word = '0;
  logic             control_done;
  logic [15:0]      control_data;
  logic             victim_clear_done;
  logic [7:0]       scan_grant;
  logic [7:0][63:0] scan_data;
  logic             count_busy;
  logic             count_error;
  logic             init_busy;

  vam_count u_count (
    .clk                (clk),
    .reset              (reset),
    .inc_valid          (inc_valid),
    .inc_seg            (inc_seg),
    .inc_close          (1'b0),
    .inc_room           (inc_room),
    .bank_dec_valid     (bank_dec_valid),
    .bank_dec_ready     (bank_dec_ready),
    .bank_dec_seg       (bank_dec_seg),
    .release_dec_valid  (release_dec_valid),
    .release_dec_ready  (release_dec_ready),
    .release_dec_seg    (release_dec_seg),
    .release_dec_queued (release_dec_queued),
    .control_valid      (control_valid),
    .control_op         (control_op),
    .control_seg        (control_seg),
    .control_word       (control_word),
    .control_done       (control_done),
    .control_data       (control_data),
    .victim_clear_valid (1'b0),
    .victim_clear_seg   (12'd0),
    .victim_clear_done  (victim_clear_done),
    .scan_request       (8'd0),
    .scan_address       ('0),
    .scan_grant         (scan_grant),
    .scan_data          (scan_data),
    .count_busy         (count_busy),
    .count_error        (count_error),
    .init_busy          (init_busy)
  );

  always #0.588 clk = ~clk;

  // map bank sources: a decision loads the decrement register, which holds until the skid takes it
  logic [3:0]       decide = '0;
  logic [3:0][11:0] decide_seg = '0;

  always @(posedge clk) begin
    for (int i = 0; i < BANK_SOURCES; i++) begin
      if (reset) begin
        bank_dec_valid[i] <= 1'b0;
      end else if (decide[i]) begin
        bank_dec_valid[i] <= 1'b1;
        bank_dec_seg[i] <= decide_seg[i];
      end else if (bank_dec_ready[i]) begin
        bank_dec_valid[i] <= 1'b0;
      end
    end
  end

  // release path: two-entry buffer, decrement register and completion register
  logic        rls_valid = 1'b0;
  logic        rls_ready;
  logic [1:0]  rls_kind = RLS_MAPPED;
  logic [11:0] rls_seg = '0;
  logic        cpl_valid;
  logic        cpl_ready = 1'b1;

  logic [1:0]  release_kind [2];
  logic [11:0] release_seg [2];
  logic        release_write_pointer;
  logic        release_read_pointer;
  logic [1:0]  release_count;
  logic [1:0]  release_next_count;
  logic        release_push;
  logic        release_head_valid;
  logic        release_needs_dec;
  logic        release_needs_cpl;
  logic        release_dec_free;
  logic        release_cpl_free;
  logic        release_retire;

  assign release_push = rls_valid && rls_ready;
  assign release_head_valid = release_count != 2'd0;
  assign release_needs_dec = release_kind[release_read_pointer] != RLS_UNMAPPED;
  assign release_needs_cpl = release_kind[release_read_pointer] == RLS_RELOCATED
                          || release_kind[release_read_pointer] == RLS_DROPPED;
  assign release_dec_free = !release_dec_valid || release_dec_ready;
  assign release_cpl_free = !cpl_valid || cpl_ready;
  assign release_retire = release_head_valid && (!release_needs_dec || release_dec_free)
                       && (!release_needs_cpl || release_cpl_free);
  assign release_next_count = release_count + 2'(release_push) - 2'(release_retire);
  assign release_dec_queued = 2'(release_count != 2'd0 && release_kind[release_read_pointer] != RLS_UNMAPPED)
                            + 2'(release_count == 2'd2 && release_kind[!release_read_pointer] != RLS_UNMAPPED);

  always @(posedge clk) begin
    if (release_push) begin
      release_kind[release_write_pointer] <= rls_kind;
      release_seg[release_write_pointer] <= rls_seg;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      release_write_pointer <= 1'b0;
      release_read_pointer <= 1'b0;
      release_count <= '0;
      rls_ready <= 1'b0;
      release_dec_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      release_write_pointer <= release_write_pointer ^ release_push;
      release_read_pointer <= release_read_pointer ^ release_retire;
      release_count <= release_next_count;
      rls_ready <= !init_busy && release_next_count != 2'd2;
      if (release_dec_free) begin
        release_dec_valid <= release_retire && release_needs_dec;
      end
      if (release_cpl_free) begin
        cpl_valid <= release_retire && release_needs_cpl;
      end
    end
  end

  always @(posedge clk) begin
    if (release_dec_free) begin
      release_dec_seg <= release_seg[release_read_pointer];
    end
  end

  // bench model of every count used
  int   model_count [int];
  logic model_closed [int];

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // an access completes at most this many edges after the later of its arrival and the second edge
  // after the last increment, with the release path's completion output ready from that increment on
  int done_bound = 19;

  // segments of the round, S, A and B in one count bank
  logic [11:0] s_seg;
  logic [11:0] a_seg;
  logic [11:0] b_seg;
  logic [11:0] other_seg [OTHERS];
  int          round = 0;
  int          focus = EVERY_SOURCE;

  // traffic settings of the round
  logic inc_on = 1'b0;
  logic dec_on = 1'b0;
  logic inc_toggle = 1'b0;
  logic reload_on_handover = 1'b0;
  logic cpl_hold = 1'b0;
  int   inc_gap = 0;
  int   bank_rate [BANK_SOURCES];
  int   rls_rate = 0;
  int   s_share = 50;
  int   cpl_mode = 0;

  // access requested by the main process for the next edge
  logic        request = 1'b0;
  logic [1:0]  request_op;
  logic [11:0] request_seg;
  logic [15:0] request_word;

  // the access in flight, as seen at the ports
  logic        access_open = 1'b0;
  logic        access_racing = 1'b0;
  int          access_edge = 0;
  logic [1:0]  access_op;
  logic [11:0] access_seg;
  logic [15:0] access_expect;
  logic [15:0] done_data;
  int          last_inc_edge = -100;
  string       access_where = "";

  // decrements of S made after the last write of S
  logic        write_open = 1'b0;
  int          after_write = 0;

  // skids, followed from their handshakes: a full skid's ready is its take
  logic        skid_full [SOURCES];
  logic [11:0] skid_seg [SOURCES];

  // figures and coverage
  int increments = 0;
  int decrements = 0;
  int s_decrements [SOURCES];
  int arrivals [3][POSITIONS];
  int register_writes [BANK_SOURCES];
  int same_edge [SOURCES];
  int next_edge [SOURCES];
  int racing [3];
  int targeted = 0;
  int wait_max = 0;
  int wait_at_bound = 0;
  int ready_violations = 0;
  int error_edges = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic string source_name(input int source);
    if (source == EVERY_SOURCE) begin
      return "every source";
    end else if (source == RELEASE) begin
      return "the release path";
    end
    return $sformatf("bank %0d", source);
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_WRITE: return "write";
      OP_CLOSE: return "close";
      default: return "read";
    endcase
  endfunction

  function automatic string context_text();
    return $sformatf("round %0d, decrements of S from %s", round, source_name(focus));
  endfunction

  function automatic int count_of(input logic [11:0] seg);
    return model_count.exists(int'(seg)) ? model_count[int'(seg)] : 0;
  endfunction

  function automatic logic closed_of(input logic [11:0] seg);
    return model_closed.exists(int'(seg)) ? model_closed[int'(seg)] : 1'b0;
  endfunction

  function automatic logic [15:0] word_of(input logic [11:0] seg);
    return {closed_of(seg), 15'(count_of(seg))};
  endfunction

  // decrement made at this edge
  task automatic made(input int source, input logic [11:0] seg);
    model_count[int'(seg)] = count_of(seg) - 1;
    decrements++;
    if (seg == s_seg) begin
      s_decrements[source]++;
      if (write_open) begin
        after_write++;
      end
      if (control_valid && access_racing && control_seg == s_seg) begin
        same_edge[source]++;
      end
      if (access_open && access_racing && cycle == access_edge + 1) begin
        next_edge[source]++;
      end
    end
  endtask

  // decrements of S made before the access and still waiting, from the state after its edge
  task automatic record_positions();
    string where;
    int    op;
    int    buffered;
    logic  seen [POSITIONS];
    where = "";
    op = access_op == OP_WRITE ? 1 : access_op == OP_CLOSE ? 2 : 0;
    for (int p = 0; p < POSITIONS; p++) begin
      seen[p] = 1'b0;
    end
    for (int i = 0; i < BANK_SOURCES; i++) begin
      if (skid_full[i] && skid_seg[i] == s_seg) begin
        where = {where, $sformatf(", bank %0d skid", i)};
        seen[AT_BANK_SKID] = 1'b1;
      end
      if (bank_dec_valid[i] && bank_dec_seg[i] == s_seg) begin
        if (skid_full[i]) begin
          where = {where, $sformatf(", bank %0d register behind a full skid", i)};
          seen[AT_BANK_REGISTER] = 1'b1;
          if (access_op == OP_WRITE) begin
            register_writes[i]++;
          end
        end else begin
          where = {where, $sformatf(", bank %0d register", i)};
        end
      end
    end
    if (skid_full[RELEASE] && skid_seg[RELEASE] == s_seg) begin
      where = {where, ", release skid"};
      seen[AT_RELEASE_SKID] = 1'b1;
    end
    if (release_dec_valid && release_dec_seg == s_seg) begin
      where = {where, ", release register"};
      seen[AT_RELEASE_REGISTER] = 1'b1;
    end
    buffered = 0;
    for (int k = 0; k < int'(release_count); k++) begin
      if (release_kind[release_read_pointer ^ 1'(k)] != RLS_UNMAPPED && release_seg[release_read_pointer ^ 1'(k)] == s_seg) begin
        buffered++;
      end
    end
    if (buffered > 0) begin
      where = {where, $sformatf(", release buffer (%0d)", buffered)};
      seen[AT_RELEASE_BUFFER] = 1'b1;
    end
    for (int p = 0; p < POSITIONS; p++) begin
      if (seen[p]) begin
        arrivals[op][p]++;
      end
    end
    access_where = where == "" ? "none" : where.substr(2, where.len() - 1);
  endtask

  task automatic arrive();
    access_open = 1'b1;
    access_edge = cycle;
    access_op = control_op;
    access_seg = control_seg;
    case (control_op)
      OP_WRITE: begin
        access_expect = control_word;
        model_count[int'(control_seg)] = int'(control_word[14:0]);
        model_closed[int'(control_seg)] = control_word[15];
        if (control_seg == s_seg) begin
          write_open = 1'b1;
          after_write = 0;
        end
      end
      OP_CLOSE: begin
        access_expect = {1'b1, 15'(count_of(control_seg))};
        model_closed[int'(control_seg)] = 1'b1;
      end
      default: begin
        access_expect = word_of(control_seg);
      end
    endcase
  endtask

  task automatic complete();
    int start;
    int waited;
    if (!access_open) begin
      check(1'b0, "control_done without an access");
      return;
    end
    start = access_edge > last_inc_edge + 2 ? access_edge : last_inc_edge + 2;
    waited = cycle - start;
    if (waited > wait_max) begin
      wait_max = waited;
    end
    if (waited == done_bound) begin
      wait_at_bound++;
    end
    check(waited <= done_bound, $sformatf("%s: %s of segment %0d at edge %0d completed at edge %0d, %0d edges after edge %0d (its arrival, or two after the last increment at %0d), over the bound of %0d",
      context_text(), op_name(access_op), access_seg, access_edge, cycle, waited, start, last_inc_edge, done_bound));
    done_data = control_data;
    access_open = 1'b0;
  endtask

  // every edge, on the values before it: increments, decrements made, the access, the skids
  task automatic observe();
    logic        valid;
    logic        ready;
    logic [11:0] seg;

    if (access_open && access_racing && cycle == access_edge + 1) begin
      record_positions();
    end

    if (inc_valid) begin
      model_count[int'(inc_seg)] = count_of(inc_seg) + 1;
      increments++;
      last_inc_edge = cycle;
    end

    for (int i = 0; i < BANK_SOURCES; i++) begin
      if (decide[i]) begin
        made(i, decide_seg[i]);
      end
    end
    if (release_push && rls_kind != RLS_UNMAPPED) begin
      made(RELEASE, rls_seg);
    end

    // a decrement made at the access's own edge is counted before it, because the store
    // counts what each source holds in the cycle after the arrival
    if (control_valid) begin
      arrive();
    end
    if (control_done) begin
      complete();
    end

    for (int i = 0; i < SOURCES; i++) begin
      valid = i < BANK_SOURCES ? bank_dec_valid[i] : release_dec_valid;
      ready = i < BANK_SOURCES ? bank_dec_ready[i] : release_dec_ready;
      seg = i < BANK_SOURCES ? bank_dec_seg[i] : release_dec_seg;
      if (!skid_full[i] && !ready) begin
        ready_violations++;
      end
      if (valid && ready) begin
        skid_seg[i] = seg;
      end
      skid_full[i] = (valid && ready) || (skid_full[i] && !ready);
    end

    if (count_error) begin
      error_edges++;
    end
  endtask

  always @(posedge clk) begin
    if (!reset && !init_busy) begin
      cycle++;
      observe();
    end
  end

  // stimulus, driven at the falling edge
  function automatic logic [11:0] pick_seg(input int source);
    int choice;
    if ((focus == source || focus == EVERY_SOURCE) && $urandom_range(99) < s_share) begin
      return s_seg;
    end
    choice = $urandom_range(OTHERS + 1);
    // A and B take decrements only while their counts are well clear of zero
    if (choice == OTHERS && count_of(a_seg) > 64) begin
      return a_seg;
    end else if (choice == OTHERS + 1 && count_of(b_seg) > 64) begin
      return b_seg;
    end
    return other_seg[choice % OTHERS];
  endfunction

  task automatic drive();
    logic [1:0] kind;

    if (inc_on && inc_room && $urandom_range(99) >= inc_gap) begin
      inc_valid <= 1'b1;
      inc_seg <= inc_toggle ? b_seg : a_seg;
      inc_toggle = !inc_toggle;
    end else begin
      inc_valid <= 1'b0;
    end

    // a map bank decides only into a free register, or with reload_on_handover also into one handed over at this edge
    for (int i = 0; i < BANK_SOURCES; i++) begin
      if (dec_on && (!bank_dec_valid[i] || (reload_on_handover && bank_dec_ready[i])) && $urandom_range(99) < bank_rate[i]) begin
        decide[i] <= 1'b1;
        decide_seg[i] <= pick_seg(i);
      end else begin
        decide[i] <= 1'b0;
      end
    end

    if (dec_on && rls_ready && $urandom_range(99) < rls_rate) begin
      kind = 2'($urandom_range(3));
      rls_valid <= 1'b1;
      rls_kind <= kind;
      rls_seg <= kind == RLS_UNMAPPED ? 12'($urandom) : pick_seg(RELEASE);
    end else begin
      rls_valid <= 1'b0;
    end

    // the completion output is ready in every cycle once the increments stop
    if (!inc_on) begin
      cpl_hold = 1'b0;
    end else if (cpl_mode == 1) begin
      cpl_hold = $urandom_range(1) == 0;
    end else if (cpl_mode == 2 && $urandom_range(15) == 0) begin
      cpl_hold = !cpl_hold;
    end
    cpl_ready <= !cpl_hold;

    control_valid <= request;
    if (request) begin
      control_op <= request_op;
      control_seg <= request_seg;
      control_word <= request_word;
    end
    request = 1'b0;
  endtask

  task automatic next_negedge();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic step();
    next_negedge();
    drive();
  endtask

  task automatic wait_done(input string what);
    int guard;
    guard = 0;
    while (access_open && guard < DONE_GUARD) begin
      step();
      guard++;
    end
    check(!access_open, $sformatf("%s: %s of segment %0d at edge %0d not completed %0d cycles after the traffic stopped",
      context_text(), what, access_seg, access_edge, DONE_GUARD));
  endtask

  // the access goes out with the next drive
  task automatic ask(input logic [1:0] op, input logic [11:0] seg, input logic [15:0] word);
    request = 1'b1;
    request_op = op;
    request_seg = seg;
    request_word = word;
  endtask

  // an access with no traffic
  task automatic quiet(input logic [1:0] op, input logic [11:0] seg, input logic [15:0] word);
    access_racing = 1'b0;
    ask(op, seg, word);
    step();
    step();
    wait_done($sformatf("quiet %s", op_name(op)));
  endtask

  task automatic settle();
    int guard;
    inc_on = 1'b0;
    dec_on = 1'b0;
    guard = 0;
    while ((bank_dec_valid != '0 || release_count != 2'd0 || release_dec_valid || cpl_valid || count_busy || access_open) && guard < 1000) begin
      step();
      guard++;
    end
    repeat (2) step();
    check(bank_dec_valid == '0 && release_count == 2'd0 && !release_dec_valid && !count_busy && !access_open,
      $sformatf("%s: count store and sources drain", context_text()));
  endtask

  task automatic expect_segment(input logic [11:0] seg, input string what);
    quiet(OP_READ, seg, '0);
    check(done_data == word_of(seg), $sformatf("%s: segment %0d reads count %0d closed %0d, expected count %0d closed %0d (%s)",
      context_text(), seg, done_data[14:0], done_data[15], count_of(seg), closed_of(seg), what));
    model_count[int'(seg)] = int'(done_data[14:0]);
    model_closed[int'(seg)] = done_data[15];
  endtask

  function automatic logic target_met(input int target, input int source);
    int buffered;
    case (target)
      AT_BANK_SKID: return skid_full[source] && skid_seg[source] == s_seg;
      AT_BANK_REGISTER: return skid_full[source] && bank_dec_valid[source] && bank_dec_seg[source] == s_seg;
      AT_RELEASE_SKID: return skid_full[RELEASE] && skid_seg[RELEASE] == s_seg;
      AT_RELEASE_REGISTER: return release_dec_valid && release_dec_seg == s_seg;
      AT_RELEASE_BUFFER: begin
        buffered = 0;
        for (int k = 0; k < int'(release_count); k++) begin
          if (release_kind[release_read_pointer ^ 1'(k)] != RLS_UNMAPPED && release_seg[release_read_pointer ^ 1'(k)] == s_seg) begin
            buffered++;
          end
        end
        return buffered > 0;
      end
      default: return $urandom_range(7) == 0;
    endcase
  endfunction

  // one access of S during traffic, then the drain and a read of S
  task automatic race(input logic [1:0] op);
    int          target;
    int          source;
    int          guard;
    logic [15:0] word;
    logic [15:0] expected;
    int          made_after;
    int          gap;

    source = focus == EVERY_SOURCE ? $urandom_range(SOURCES - 1) : focus;
    if ($urandom_range(4) == 0) begin
      target = AT_RANDOM;
    end else if (source == RELEASE) begin
      target = $urandom_range(AT_RELEASE_BUFFER, AT_RELEASE_SKID);
    end else begin
      target = $urandom_range(AT_BANK_REGISTER, AT_BANK_SKID);
    end

    inc_on = 1'b1;
    dec_on = 1'b1;
    repeat ($urandom_range(60)) step();
    // the positions freeze while every cycle brings an increment, so the wait leaves a few gaps
    gap = inc_gap;
    inc_gap = inc_gap < 12 ? 12 : inc_gap;
    guard = 0;
    next_negedge();
    while (!target_met(target, source) && guard < 300) begin
      drive();
      next_negedge();
      guard++;
    end
    if (target != AT_RANDOM && guard < 300) begin
      targeted++;
    end
    inc_gap = gap;

    // some accesses arrive while the store drains, just after the increments stop
    if ($urandom_range(3) == 0) begin
      inc_on = 1'b0;
      repeat ($urandom_range(15)) begin
        drive();
        next_negedge();
      end
    end

    word = {1'($urandom), 15'($urandom_range(14000, 2000))};
    racing[op == OP_WRITE ? 1 : op == OP_CLOSE ? 2 : 0]++;
    access_racing = 1'b1;
    ask(op, s_seg, word);
    drive();
    step();

    repeat ($urandom_range(100)) step();
    inc_on = 1'b0;
    repeat ($urandom_range(30)) step();
    dec_on = 1'b0;
    wait_done(op_name(op));

    if (op == OP_READ) begin
      check(done_data == access_expect, $sformatf("%s: read of segment %0d at edge %0d returned count %0d closed %0d, expected count %0d closed %0d; at its edge decrements of S waited in: %s",
        context_text(), s_seg, access_edge, done_data[14:0], done_data[15], access_expect[14:0], access_expect[15], access_where));
    end else if (op == OP_CLOSE) begin
      check(done_data == access_expect, $sformatf("%s: close of segment %0d at edge %0d returned count %0d closed %0d, expected count %0d closed 1; at its edge decrements of S waited in: %s",
        context_text(), s_seg, access_edge, done_data[14:0], done_data[15], access_expect[14:0], access_where));
    end else begin
      check(done_data == word, $sformatf("%s: write of segment %0d returned %h, expected %h", context_text(), s_seg, done_data, word));
    end

    settle();
    made_after = after_write;
    write_open = 1'b0;
    quiet(OP_READ, s_seg, '0);
    expected = word_of(s_seg);
    if (op == OP_WRITE) begin
      check(done_data == expected, $sformatf("%s: write of %0d closed %0d to segment %0d at edge %0d, then count %0d closed %0d after the drain, expected %0d - %0d = %0d, the decrements of S made after the write; at its edge decrements of S waited in: %s",
        context_text(), word[14:0], word[15], s_seg, access_edge, done_data[14:0], done_data[15], word[14:0], made_after, expected[14:0], access_where));
    end else begin
      check(done_data == expected, $sformatf("%s: after a %s of segment %0d at edge %0d, count %0d closed %0d after the drain, expected count %0d closed %0d; at its edge decrements of S waited in: %s",
        context_text(), op_name(op), s_seg, access_edge, done_data[14:0], done_data[15], expected[14:0], expected[15], access_where));
    end
    model_count[int'(s_seg)] = int'(done_data[14:0]);
    model_closed[int'(s_seg)] = done_data[15];
  endtask

  // segments and traffic of one round
  task automatic setup_round();
    logic [2:0] bank;
    logic [8:0] key [OTHERS + 3];
    logic       fresh;

    bank = 3'($urandom_range(7));
    for (int k = 0; k < OTHERS + 3; k++) begin
      do begin
        fresh = 1'b1;
        key[k] = 9'($urandom);
        for (int j = 0; j < k; j++) begin
          fresh = fresh && key[j] != key[k];
        end
      end while (!fresh);
    end
    s_seg = {key[0], bank};
    a_seg = {key[1], bank};
    b_seg = {key[2], bank};
    other_seg[0] = {key[3], bank};
    other_seg[1] = {key[4], bank};
    other_seg[2] = {key[5], bank + 3'(1 + $urandom_range(6))};

    focus = round % (SOURCES + 1);
    s_share = $urandom_range(90, 30);
    reload_on_handover = $urandom_range(1);
    inc_gap = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
    rls_rate = $urandom_range(100, 20);
    for (int i = 0; i < BANK_SOURCES; i++) begin
      bank_rate[i] = $urandom_range(90, 10);
    end
    cpl_mode = $urandom_range(2);

    quiet(OP_WRITE, s_seg, {1'($urandom), 15'($urandom_range(14000, 4000))});
    quiet(OP_WRITE, a_seg, {1'b0, 15'($urandom_range(500))});
    quiet(OP_WRITE, b_seg, {1'b0, 15'($urandom_range(500))});
    for (int k = 0; k < OTHERS; k++) begin
      quiet(OP_WRITE, other_seg[k], {1'b0, 15'($urandom_range(14000, 8000))});
    end
  endtask

  // counts kept clear of both limits between accesses
  task automatic refresh();
    if (count_of(s_seg) < 1500) begin
      quiet(OP_WRITE, s_seg, {closed_of(s_seg), 15'($urandom_range(14000, 4000))});
    end
    if (count_of(a_seg) > 12000) begin
      quiet(OP_WRITE, a_seg, {1'b0, 15'($urandom_range(500))});
    end
    if (count_of(b_seg) > 12000) begin
      quiet(OP_WRITE, b_seg, {1'b0, 15'($urandom_range(500))});
    end
    for (int k = 0; k < OTHERS; k++) begin
      if (count_of(other_seg[k]) < 1500) begin
        quiet(OP_WRITE, other_seg[k], {1'b0, 15'($urandom_range(14000, 8000))});
      end
    end
  endtask

  initial begin
    int seed;
    int rounds;
    int accesses;
    int pick;
    int guard;
    logic [1:0] op;
    string names [POSITIONS];

    names[AT_BANK_SKID] = "bank skid";
    names[AT_BANK_REGISTER] = "bank register behind a full skid";
    names[AT_RELEASE_SKID] = "release skid";
    names[AT_RELEASE_REGISTER] = "release register";
    names[AT_RELEASE_BUFFER] = "release buffer";
    rounds = 600;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("rounds=%d", rounds)) begin
      $display("rounds %0d", rounds);
    end
    if ($value$plusargs("done_bound=%d", done_bound)) begin
      $display("completion bound %0d", done_bound);
    end
    for (int i = 0; i < SOURCES; i++) begin
      skid_full[i] = 1'b0;
      skid_seg[i] = '0;
      s_decrements[i] = 0;
      same_edge[i] = 0;
      next_edge[i] = 0;
    end
    for (int i = 0; i < BANK_SOURCES; i++) begin
      register_writes[i] = 0;
      bank_rate[i] = 0;
    end
    for (int op_index = 0; op_index < 3; op_index++) begin
      racing[op_index] = 0;
      for (int p = 0; p < POSITIONS; p++) begin
        arrivals[op_index][p] = 0;
      end
    end

    // reset and initialization
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset <= 1'b0;
    guard = 0;
    while (init_busy !== 1'b0 && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    check(guard >= 128 && guard <= 132, $sformatf("initialization took %0d cycles", guard));
    check(inc_room, "increments taken after initialization");

    for (round = 0; round < rounds; round++) begin
      setup_round();
      accesses = $urandom_range(6, 3);
      for (int n = 0; n < accesses; n++) begin
        refresh();
        pick = $urandom_range(99);
        op = pick < 40 ? OP_WRITE : pick < 75 ? OP_READ : OP_CLOSE;
        race(op);
      end
      expect_segment(a_seg, "increments and decrements of A");
      expect_segment(b_seg, "increments and decrements of B");
      for (int k = 0; k < OTHERS; k++) begin
        expect_segment(other_seg[k], "decrements of another segment");
      end
    end

    // every access kind met a decrement of S at every position
    for (int op_index = 0; op_index < 3; op_index++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        check(arrivals[op_index][p] > 0, $sformatf("no %s arrived while a decrement of S waited in a %s", op_name(2'(op_index)), names[p]));
      end
    end
    for (int i = 0; i < BANK_SOURCES; i++) begin
      check(register_writes[i] > 0, $sformatf("no write arrived while bank %0d's register held a decrement of S behind a full skid", i));
    end
    for (int i = 0; i < SOURCES; i++) begin
      check(same_edge[i] > 0 && next_edge[i] > 0, $sformatf("%s made no decrement of S at an access's edge (%0d) or the edge after (%0d)", source_name(i), same_edge[i], next_edge[i]));
    end
    check(ready_violations == 0, $sformatf("%0d edges with an empty skid not ready", ready_violations));
    check(error_edges == 0, $sformatf("count_error high on %0d edges", error_edges));

    $display("rounds %0d, edges %0d, increments %0d, decrements %0d, of S by source %0d %0d %0d %0d %0d",
      rounds, cycle, increments, decrements, s_decrements[0], s_decrements[1], s_decrements[2], s_decrements[3], s_decrements[RELEASE]);
    $display("accesses of S during traffic: %0d writes, %0d reads, %0d closes, %0d at a chosen position", racing[1], racing[0], racing[2], targeted);
    for (int p = 0; p < POSITIONS; p++) begin
      $display("arrivals with S in a %s: %0d writes, %0d reads, %0d closes", names[p], arrivals[1][p], arrivals[0][p], arrivals[2][p]);
    end
    $display("decrements of S at an access's edge %0d, at the edge after %0d; completions at the bound %0d",
      same_edge[0] + same_edge[1] + same_edge[2] + same_edge[3] + same_edge[4],
      next_edge[0] + next_edge[1] + next_edge[2] + next_edge[3] + next_edge[4], wait_at_bound);
    $display("FIGURE control_wait_max %0d", wait_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
