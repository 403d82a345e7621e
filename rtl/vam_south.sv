module vam_south
  import vam_pkg::BANKS;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   init_busy,

  // hand-off from the banks
  input  logic [BANKS-1:0]       bank_valid,
  output logic [BANKS-1:0]       bank_ready,
  input  logic [BANKS-1:0][7:0]  bank_set,
  input  logic [BANKS-1:0]       bank_miss_valid,
  input  logic [BANKS-1:0]       bank_miss_kind,
  input  logic [BANKS-1:0][7:0]  bank_miss_tag,
  input  logic [BANKS-1:0][21:0] bank_miss_map_tag,
  input  logic [BANKS-1:0][25:0] bank_miss_old,
  input  logic [BANKS-1:0][25:0] bank_miss_new,
  input  logic [BANKS-1:0]       bank_wb_valid,
  input  logic [BANKS-1:0][21:0] bank_wb_map_tag,
  input  logic [BANKS-1:0][25:0] bank_wb_loc,

  // miss request
  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic                   miss_kind,
  output logic [31:0]            miss_lba,
  output logic [25:0]            miss_old,
  output logic [25:0]            miss_new,
  output logic [7:0]             miss_tag,

  // writeback
  output logic                   wb_valid,
  input  logic                   wb_ready,
  output logic [31:0]            wb_lba,
  output logic [25:0]            wb_loc,

  // release
  input  logic                   rls_valid,
  output logic                   rls_ready,
  input  logic [1:0]             rls_kind,
  input  logic [7:0]             rls_tag,
  input  logic [25:0]            rls_old,
  input  logic [25:0]            rls_new,

  // release decrement to the count store
  output logic                   release_dec_valid,
  input  logic                   release_dec_ready,
  output logic [11:0]            release_dec_seg,
  output logic [1:0]             release_dec_queued,

  // release completion to the relocation completion buffer
  output logic                   release_cpl_valid,
  input  logic                   release_cpl_ready,
  output logic [1:0]             release_cpl_kind,
  output logic [7:0]             release_cpl_tag,
  output logic [25:0]            release_cpl_loc,

  // status
  output logic                   south_busy,
  output logic                   south_wb_empty,
  output logic [15:0]            releases_outstanding,
  output logic                   wb_transferred
);

  localparam int MISS_DEPTH = 4;
  localparam int WB_DEPTH = 4;
  localparam int BANK_BITS = $clog2(BANKS);
  // the most releases that may be outstanding, the largest count that PENDING holds
  localparam logic [16:0] RELEASE_LIMIT = 17'h0_FFFF;

  typedef struct packed {
    logic [7:0]  set;
    logic        miss_valid;
    logic        miss_kind;
    logic [7:0]  miss_tag;
    logic [21:0] miss_map_tag;
    logic [25:0] miss_old;
    logic [25:0] miss_new;
    logic        wb_valid;
    logic [21:0] wb_map_tag;
    logic [25:0] wb_loc;
  } handoff_t;

  typedef struct packed {
    logic        kind;
    logic [7:0]  tag;
    logic [25:0] old_loc;
    logic [25:0] new_loc;
  } miss_t;

  handoff_t [BANKS-1:0]           incoming;
  handoff_t [BANKS-1:0]           held;
  logic [BANKS-1:0]               held_valid;
  logic [BANKS-1:0]               eligible;
  logic [BANKS-1:0]               grant;
  logic [BANK_BITS-1:0]           grant_index;
  logic [BANK_BITS-1:0]           round_robin;
  handoff_t                       chosen;

  logic                           miss_push;
  logic [31:0]                    miss_push_hash;
  miss_t                          miss_push_data;
  logic                           miss_full;
  logic [MISS_DEPTH-1:0]          miss_entry_valid;
  logic [MISS_DEPTH-1:0][31:0]    miss_entry_hash;
  logic                           miss_move;
  logic [$clog2(MISS_DEPTH)-1:0]  miss_move_index;
  logic                           miss_transfer;
  miss_t                          miss_out;
  logic [31:0]                    miss_out_hash;

  logic                           wb_push;
  logic [31:0]                    wb_push_hash;
  logic                           wb_full;
  logic [WB_DEPTH-1:0]            wb_entry_valid;
  logic [WB_DEPTH-1:0][31:0]      wb_entry_hash;
  logic                           wb_move;
  logic [$clog2(WB_DEPTH)-1:0]    wb_move_index;
  logic                           wb_transfer;
  logic [31:0]                    wb_out_hash;

  logic                           release_busy;
  logic                           miss_taken;
  logic                           release_taken;
  logic [16:0]                    releases_claimed;
  logic                           miss_stop;

  // intake registers, one per bank
  for (genvar b = 0; b < BANKS; b++) begin : intake
    assign incoming[b] = {
      bank_set[b],
      bank_miss_valid[b],
      bank_miss_kind[b],
      bank_miss_tag[b],
      bank_miss_map_tag[b],
      bank_miss_old[b],
      bank_miss_new[b],
      bank_wb_valid[b],
      bank_wb_map_tag[b],
      bank_wb_loc[b]
    };

    vam_south_intake #(
      .WIDTH ($bits(handoff_t))
    ) u_intake (
      .clk      (clk),
      .reset    (reset),
      .in_valid (bank_valid[b]),
      .in_ready (bank_ready[b]),
      .in_data  (incoming[b]),
      .held     (held_valid[b]),
      .data     (held[b]),
      .take     (grant[b])
    );
  end

  // one bank per cycle, round robin, when its queues have room
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = held_valid[b] && !(held[b].miss_valid && miss_full) && !(held[b].wb_valid && wb_full);
    end
  end

  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (eligible[BANK_BITS'(round_robin + BANK_BITS'(offset))]) begin
        grant = '0;
        grant[BANK_BITS'(round_robin + BANK_BITS'(offset))] = 1'b1;
        grant_index = BANK_BITS'(round_robin + BANK_BITS'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= '0;
    end else if (|grant) begin
      round_robin <= grant_index + 1'b1;
    end
  end

  always_comb begin
    chosen = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen = chosen | ({$bits(handoff_t){grant[b]}} & held[b]);
    end
  end

  // the miss and the writeback of one update never share an LBA
  assign miss_push = |grant && chosen.miss_valid;
  assign miss_push_hash = {chosen.miss_map_tag, chosen.set, grant_index};
  assign miss_push_data = {chosen.miss_kind, chosen.miss_tag, chosen.miss_old, chosen.miss_new};
  assign wb_push = |grant && chosen.wb_valid;
  assign wb_push_hash = {chosen.wb_map_tag, chosen.set, grant_index};

  // miss queue
  vam_south_queue #(
    .DEPTH       (MISS_DEPTH),
    .OTHER_DEPTH (WB_DEPTH),
    .WIDTH       ($bits(miss_t))
  ) u_miss (
    .clk              (clk),
    .reset            (reset),
    .push             (miss_push),
    .push_hash        (miss_push_hash),
    .push_data        (miss_push_data),
    .full             (miss_full),
    .stop             (miss_stop),
    .other_valid      (wb_entry_valid),
    .other_hash       (wb_entry_hash),
    .other_out_valid  (wb_valid),
    .other_out_hash   (wb_out_hash),
    .other_move       (wb_move),
    .other_move_index (wb_move_index),
    .other_transfer   (wb_transfer),
    .entry_valid      (miss_entry_valid),
    .entry_hash       (miss_entry_hash),
    .move             (miss_move),
    .move_index       (miss_move_index),
    .transfer         (miss_transfer),
    .out_valid        (miss_valid),
    .out_ready        (miss_ready),
    .out_lba          (miss_lba),
    .out_data         (miss_out),
    .out_hash         (miss_out_hash)
  );

  // the kind reads as a lookup while nothing is offered, so it is never unknown after reset
  assign miss_kind = miss_valid & miss_out.kind;
  assign miss_tag = miss_out.tag;
  assign miss_old = miss_out.old_loc;
  assign miss_new = miss_out.new_loc;

  // writeback queue
  vam_south_queue #(
    .DEPTH       (WB_DEPTH),
    .OTHER_DEPTH (MISS_DEPTH),
    .WIDTH       (26)
  ) u_wb (
    .clk              (clk),
    .reset            (reset),
    .push             (wb_push),
    .push_hash        (wb_push_hash),
    .push_data        (chosen.wb_loc),
    .full             (wb_full),
    .stop             (1'b0),
    .other_valid      (miss_entry_valid),
    .other_hash       (miss_entry_hash),
    .other_out_valid  (miss_valid),
    .other_out_hash   (miss_out_hash),
    .other_move       (miss_move),
    .other_move_index (miss_move_index),
    .other_transfer   (miss_transfer),
    .entry_valid      (wb_entry_valid),
    .entry_hash       (wb_entry_hash),
    .move             (wb_move),
    .move_index       (wb_move_index),
    .transfer         (wb_transfer),
    .out_valid        (wb_valid),
    .out_ready        (wb_ready),
    .out_lba          (wb_lba),
    .out_data         (wb_loc),
    .out_hash         (wb_out_hash)
  );

  // releases
  vam_south_release u_release (
    .clk        (clk),
    .reset      (reset),
    .init_busy  (init_busy),
    .rls_valid  (rls_valid),
    .rls_ready  (rls_ready),
    .rls_kind   (rls_kind),
    .rls_tag    (rls_tag),
    .rls_old    (rls_old),
    .rls_new    (rls_new),
    .dec_valid  (release_dec_valid),
    .dec_ready  (release_dec_ready),
    .dec_seg    (release_dec_seg),
    .dec_queued (release_dec_queued),
    .cpl_valid  (release_cpl_valid),
    .cpl_ready  (release_cpl_ready),
    .cpl_kind   (release_cpl_kind),
    .cpl_tag    (release_cpl_tag),
    .cpl_loc    (release_cpl_loc),
    .busy       (release_busy)
  );

  // releases outstanding, counted from registered transfers
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_taken <= 1'b0;
      release_taken <= 1'b0;
      wb_transferred <= 1'b0;
      releases_outstanding <= '0;
    end else begin
      miss_taken <= miss_transfer;
      release_taken <= rls_valid && rls_ready;
      wb_transferred <= wb_transfer;
      releases_outstanding <= releases_outstanding + 16'(miss_taken) - 16'(release_taken);
    end
  end

  // releases outstanding, plus the request in the output register and the one transferred at the
  // last edge; the miss port offers no new request once they reach the limit, so the count never wraps
  assign releases_claimed = 17'(releases_outstanding) + 17'(miss_taken) + 17'(miss_valid);
  assign miss_stop = releases_claimed >= RELEASE_LIMIT;

  // status
  always_comb begin
    south_wb_empty = !wb_valid && !(|wb_entry_valid);
    for (int b = 0; b < BANKS; b++) begin
      south_wb_empty = south_wb_empty && !(held_valid[b] && held[b].wb_valid);
    end
  end

  assign south_busy = |held_valid || |miss_entry_valid || miss_valid || |wb_entry_valid || wb_valid || release_busy || miss_taken;

endmodule
