module vam_south_queue
  import vam_hash_pkg::hash_inverse;
#(
  parameter int DEPTH = 4,
  parameter int OTHER_DEPTH = 4,
  parameter int WIDTH = 26
) (
  input  logic                                 clk,
  input  logic                                 reset,

  // push
  input  logic                                 push,
  input  logic [31:0]                          push_hash,
  input  logic [WIDTH-1:0]                     push_data,
  output logic                                 full,

  // no new request enters the output register while set
  input  logic                                 stop,

  // the other port's queue
  input  logic [OTHER_DEPTH-1:0]               other_valid,
  input  logic [OTHER_DEPTH-1:0][31:0]         other_hash,
  input  logic                                 other_out_valid,
  input  logic [31:0]                          other_out_hash,
  input  logic                                 other_move,
  input  logic [$clog2(OTHER_DEPTH)-1:0]       other_move_index,
  input  logic                                 other_transfer,

  // this queue, for the other one
  output logic [DEPTH-1:0]                     entry_valid,
  output logic [DEPTH-1:0][31:0]               entry_hash,
  output logic                                 move,
  output logic [$clog2(DEPTH)-1:0]             move_index,
  output logic                                 transfer,

  // port
  output logic                                 out_valid,
  input  logic                                 out_ready,
  output logic [31:0]                          out_lba,
  output logic [WIDTH-1:0]                     out_data,
  output logic [31:0]                          out_hash
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OUT = OTHER_DEPTH;

  // wait[i][j]: an older request for the same LBA is in entry j of the other queue, or in its
  // output register (j = OUT)
  logic [DEPTH-1:0][WIDTH-1:0]     entry_data;
  logic [DEPTH-1:0][OTHER_DEPTH:0] entry_wait;
  logic [OTHER_DEPTH:0]            push_wait;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic                            head_ready;

  function automatic logic [OTHER_DEPTH:0] follow(logic [OTHER_DEPTH:0] wait_bits);
    logic [OTHER_DEPTH:0] result;
    result = wait_bits;
    if (other_move || other_transfer) begin
      result[OUT] = 1'b0;
    end
    for (int j = 0; j < OTHER_DEPTH; j++) begin
      if (other_move && other_move_index == $clog2(OTHER_DEPTH)'(j)) begin
        result[OUT] = wait_bits[j];
        result[j] = 1'b0;
      end
    end
    return result;
  endfunction

  // order check against the other queue
  always_comb begin
    for (int j = 0; j < OTHER_DEPTH; j++) begin
      push_wait[j] = other_valid[j] && other_hash[j] == push_hash;
    end
    push_wait[OUT] = other_out_valid && other_out_hash == push_hash;
  end

  assign full = &entry_valid;
  assign head_ready = entry_valid[read_pointer] && !(|entry_wait[read_pointer]);
  assign transfer = out_valid && out_ready;
  assign move = head_ready && !stop && (!out_valid || out_ready);
  assign move_index = read_pointer;

  // entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (move && read_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(move);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == POINTER_BITS'(i)) begin
        entry_hash[i] <= push_hash;
        entry_data[i] <= push_data;
        entry_wait[i] <= follow(push_wait);
      end else begin
        entry_wait[i] <= follow(entry_wait[i]);
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (transfer) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_lba <= hash_inverse(entry_hash[read_pointer]);
      out_data <= entry_data[read_pointer];
      out_hash <= entry_hash[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full));
    end
  end

endmodule
