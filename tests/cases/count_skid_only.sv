module vam_count (
  input  logic             clk,
  input  logic             reset,

  input  logic             inc_valid,
  input  logic [11:0]      inc_seg,
  input  logic             inc_close,
  output logic             inc_room,

  input  logic [3:0]       bank_dec_valid,
  output logic [3:0]       bank_dec_ready,
  input  logic [3:0][11:0] bank_dec_seg,
  input  logic             release_dec_valid,
  output logic             release_dec_ready,
  input  logic [11:0]      release_dec_seg,
  // the buffer report is left unread, so that this file takes the count store's place
  input  logic [1:0]       release_dec_queued,

  input  logic             control_valid,
  input  logic [1:0]       control_op,
  input  logic [11:0]      control_seg,
  input  logic [15:0]      control_word,
  output logic             control_done,
  output logic [15:0]      control_data,

  input  logic             victim_clear_valid,
  input  logic [11:0]      victim_clear_seg,
  output logic             victim_clear_done,

  input  logic [7:0]       scan_request,
  input  logic [7:0][6:0]  scan_address,
  output logic [7:0]       scan_grant,
  output logic [7:0][63:0] scan_data,

  output logic             count_busy,
  output logic             count_error,
  output logic             init_busy
);

  localparam int BANKS = 8;
  localparam int SOURCES = 5;

  localparam logic [2:0] KIND_UPDATE = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_WRITE = 3'd2;
  localparam logic [2:0] KIND_CLOSE = 3'd3;
  localparam logic [2:0] KIND_CLEAR = 3'd4;

  logic        inc_held;
  logic [11:0] inc_held_seg;
  logic        inc_held_close;

  logic [SOURCES-1:0]       dec_valid;
  logic [SOURCES-1:0][11:0] dec_seg;
  logic [SOURCES-1:0]       dec_ready;
  logic [SOURCES-1:0]       skid_valid;
  logic [SOURCES-1:0]       skid_valid_next;
  logic [SOURCES-1:0][11:0] skid_seg;
  logic [SOURCES-1:0]       take;
  logic [SOURCES-1:0]       pick;
  logic [2:0]               pick_index;
  logic [2:0]               round_robin;

  logic               control_pending;
  logic [2:0]         control_kind;
  logic [11:0]        control_target;
  logic [15:0]        control_value;
  logic [SOURCES-1:0] control_before;
  logic               control_ready;
  logic               clear_pending;
  logic [11:0]        clear_target;

  logic        side_valid;
  logic [2:0]  side_kind;
  logic [11:0] side_seg;
  logic        side_move;
  logic        side_free;
  logic        fill_clear;
  logic        fill_control;
  logic        fill_skid;

  logic [6:0] init_address;

  logic [BANKS-1:0]       admit;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       bank_error;
  logic [BANKS-1:0]       control_hit;
  logic [BANKS-1:0]       clear_hit;
  logic [BANKS-1:0][15:0] hit_value;
  logic [15:0]            hit_data;

  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][6:0]  read_address;
  logic [BANKS-1:0][63:0] read_data;
  logic [BANKS-1:0]       write_enable;
  logic [BANKS-1:0][6:0]  write_address;
  logic [BANKS-1:0][63:0] write_data;
  logic [BANKS-1:0][63:0] write_mask;

  // increment register
  always_ff @(posedge clk) begin
    if (reset) begin
      inc_held <= 1'b0;
    end else begin
      inc_held <= inc_valid;
    end
  end

  always_ff @(posedge clk) begin
    inc_held_seg <= inc_seg;
    inc_held_close <= inc_close;
  end

  // the store takes every increment once initialized, see the admission rule of the banks
  assign inc_room = ~init_busy;

  // decrement skids
  assign dec_valid = {release_dec_valid, bank_dec_valid};
  assign dec_seg = {release_dec_seg, bank_dec_seg};
  assign dec_ready = {SOURCES{~reset}} & (~skid_valid | take);
  assign bank_dec_ready = dec_ready[3:0];
  assign release_dec_ready = dec_ready[4];
  assign skid_valid_next = (dec_valid & dec_ready) | (skid_valid & ~take);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (dec_valid[i] & dec_ready[i]) begin
        skid_seg[i] <= dec_seg[i];
      end
    end
  end

  // control accesses wait for the decrements that arrived before them
  assign control_ready = control_pending & ~(|(control_before & skid_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      control_pending <= 1'b0;
      control_before <= '0;
    end else if (control_valid) begin
      control_pending <= 1'b1;
      control_before <= skid_valid_next;
    end else begin
      control_pending <= control_pending & ~fill_control;
      control_before <= control_before & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      control_target <= control_seg;
      control_value <= control_word;
      case (control_op)
        2'd1: control_kind <= KIND_WRITE;
        2'd2: control_kind <= KIND_CLOSE;
        default: control_kind <= KIND_READ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end else if (victim_clear_valid) begin
      clear_pending <= 1'b1;
    end else begin
      clear_pending <= clear_pending & ~fill_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_clear_valid) begin
      clear_target <= victim_clear_seg;
    end
  end

  // side lane: one decrement or access per cycle
  assign side_move = side_valid & admit[side_seg[2:0]];
  assign side_free = ~side_valid | side_move;
  assign fill_clear = side_free & clear_pending;
  assign fill_control = side_free & ~clear_pending & control_ready;
  assign fill_skid = side_free & ~clear_pending & ~control_ready;

  always_comb begin
    pick = '0;
    pick_index = round_robin;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      if (skid_valid[(int'(round_robin) + step) % SOURCES]) begin
        pick = '0;
        pick[(int'(round_robin) + step) % SOURCES] = 1'b1;
        pick_index = 3'((int'(round_robin) + step) % SOURCES);
      end
    end
  end

  assign take = fill_skid ? pick : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= 3'd0;
    end else if (|take) begin
      round_robin <= (pick_index == 3'(SOURCES - 1)) ? 3'd0 : pick_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= (side_valid & ~side_move) | fill_clear | fill_control | (|take);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_clear) begin
      side_kind <= KIND_CLEAR;
      side_seg <= clear_target;
    end else if (fill_control) begin
      side_kind <= control_kind;
      side_seg <= control_target;
    end else if (|take) begin
      side_kind <= KIND_UPDATE;
      side_seg <= skid_seg[pick_index];
    end
  end

  // initialization clears every word of every bank
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_address <= 7'd0;
    end else if (init_busy) begin
      init_busy <= init_address != 7'd127;
      init_address <= init_address + 7'd1;
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    vam_count_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .init_busy     (init_busy),
      .init_address  (init_address),
      .inc_valid     (inc_held & (inc_held_seg[2:0] == 3'(b))),
      .inc_key       (inc_held_seg[11:3]),
      .inc_close     (inc_held_close),
      .side_waiting  (side_valid & (side_seg[2:0] == 3'(b))),
      .side_valid    (side_move & (side_seg[2:0] == 3'(b))),
      .side_kind     (side_kind),
      .side_key      (side_seg[11:3]),
      .control_word  (control_value),
      .admit         (admit[b]),
      .scan_request  (scan_request[b]),
      .scan_address  (scan_address[b]),
      .scan_grant    (scan_grant[b]),
      .scan_data     (scan_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b]),
      .busy          (bank_busy[b]),
      .error         (bank_error[b]),
      .control_hit   (control_hit[b]),
      .clear_hit     (clear_hit[b]),
      .hit_value     (hit_value[b])
    );
  end

  // count macros
  vam_count_ram u_ram0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  vam_count_ram u_ram1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  vam_count_ram u_ram2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  vam_count_ram u_ram3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  vam_count_ram u_ram4 (
    .clk           (clk),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .write_mask    (write_mask[4])
  );

  vam_count_ram u_ram5 (
    .clk           (clk),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .write_mask    (write_mask[5])
  );

  vam_count_ram u_ram6 (
    .clk           (clk),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .write_mask    (write_mask[6])
  );

  vam_count_ram u_ram7 (
    .clk           (clk),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (read_data[7]),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .write_mask    (write_mask[7])
  );

  // answers and status
  always_comb begin
    hit_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      hit_data = hit_data | (hit_value[b] & {16{control_hit[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_done <= 1'b0;
      victim_clear_done <= 1'b0;
      count_error <= 1'b0;
      count_busy <= 1'b0;
    end else begin
      control_done <= |control_hit;
      victim_clear_done <= |clear_hit;
      count_error <= |bank_error;
      count_busy <= (|bank_busy) | inc_held | (|skid_valid) | side_valid | control_pending | clear_pending;
    end
  end

  always_ff @(posedge clk) begin
    control_data <= hit_data;
  end

endmodule
