module vam_south_release
  import vam_pkg::RLS_UNMAPPED;
  import vam_pkg::RLS_RELOCATED;
  import vam_pkg::RLS_DROPPED;
  import vam_pkg::CPL_RELOCATED;
  import vam_pkg::CPL_DROPPED;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        init_busy,

  // release port
  input  logic        rls_valid,
  output logic        rls_ready,
  input  logic [1:0]  rls_kind,
  input  logic [7:0]  rls_tag,
  input  logic [25:0] rls_old,
  input  logic [25:0] rls_new,

  // decrement
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [11:0] dec_seg,
  output logic [1:0]  dec_queued,

  // relocation completion
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [1:0]  cpl_kind,
  output logic [7:0]  cpl_tag,
  output logic [25:0] cpl_loc,

  output logic        busy
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic [25:0] old_loc;
    logic [25:0] new_loc;
  } release_t;

  release_t       entry [2];
  release_t       head;
  release_t       behind;
  logic           write_pointer;
  logic           read_pointer;
  logic [1:0]     count;
  logic [1:0]     next_count;
  logic           push;
  logic           head_valid;
  logic           needs_dec;
  logic           needs_cpl;
  logic           dec_free;
  logic           cpl_free;
  logic           retire;

  // intake
  assign push = rls_valid && rls_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {rls_kind, rls_tag, rls_old, rls_new};
    end
  end

  assign head = entry[read_pointer];
  assign behind = entry[!read_pointer];
  assign head_valid = count != 2'd0;
  assign needs_dec = head.kind != RLS_UNMAPPED;
  assign needs_cpl = head.kind == RLS_RELOCATED || head.kind == RLS_DROPPED;
  assign dec_free = !dec_valid || dec_ready;
  assign cpl_free = !cpl_valid || cpl_ready;
  assign retire = head_valid && (!needs_dec || dec_free) && (!needs_cpl || cpl_free);
  assign next_count = count + 2'(push) - 2'(retire);

  // decrements already made and still in the buffer
  assign dec_queued = 2'(head_valid && needs_dec) + 2'(count == 2'd2 && behind.kind != RLS_UNMAPPED);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      rls_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ retire;
      count <= next_count;
      rls_ready <= !init_busy && next_count != 2'd2;
    end
  end

  // decrement: seg(rls_old), or seg(rls_new) for a dropped relocation
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (dec_free) begin
      dec_valid <= retire && needs_dec;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_free) begin
      dec_seg <= head.kind == RLS_DROPPED ? head.new_loc[25:14] : head.old_loc[25:14];
    end
  end

  // relocation completion
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
    end else if (cpl_free) begin
      cpl_valid <= retire && needs_cpl;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_free) begin
      cpl_kind <= head.kind == RLS_RELOCATED ? CPL_RELOCATED : CPL_DROPPED;
      cpl_tag <= head.tag;
      cpl_loc <= head.new_loc;
    end
  end

  assign busy = head_valid || dec_valid || cpl_valid;

endmodule
