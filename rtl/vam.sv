module vam
  import vam_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_valid,
  output logic         host_ready,
  input  logic [39:0]  host_cmd,

  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [31:0]  rel_lba,
  input  logic [25:0]  rel_old,
  input  logic [25:0]  rel_new,
  input  logic [7:0]   rel_tag,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [11:0]  seg_id,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [1:0]   cpl_kind,
  output logic [7:0]   cpl_tag,
  output logic [25:0]  cpl_loc,

  output logic         vic_valid,
  input  logic         vic_ready,
  output logic [11:0]  vic_seg,
  output logic [14:0]  vic_count,

  output logic         sns_valid,
  output logic         sns_mode,
  output logic [11:0]  sns_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic         miss_kind,
  output logic [31:0]  miss_lba,
  output logic [25:0]  miss_old,
  output logic [25:0]  miss_new,
  output logic [7:0]   miss_tag,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [31:0]  wb_lba,
  output logic [25:0]  wb_loc,

  input  logic         rls_valid,
  output logic         rls_ready,
  input  logic [1:0]   rls_kind,
  input  logic [7:0]   rls_tag,
  input  logic [25:0]  rls_old,
  input  logic [25:0]  rls_new,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         bus_in_valid,
  input  logic [287:0] bus_in_data,

  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  output logic         bus_out_valid,
  output logic [287:0] bus_out_data
);

  // resets
  logic             reset_front;
  logic [BANKS-1:0] reset_bank;
  logic             reset_south;
  logic             reset_count;
  logic             reset_picker;
  logic             reset_regs;
  logic             reset_sensor;
  logic             ready_hold;
  logic             divider_clear;
  logic             axi_reset;
  logic             axi_ready_hold;
  logic             xfer_reset;

  // unit readies before the reset hold
  logic             front_host_ready;
  logic             front_rel_ready;
  logic             front_seg_ready;
  logic             south_rls_ready;
  logic             regs_awready;
  logic             regs_wready;
  logic             regs_arready;

  // front end and banks
  logic [BANKS-1:0]       dispatch_valid;
  bank_req_t              dispatch_req;
  logic [BANKS-1:0]       bank_dequeue;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       bank_init_busy;
  logic                   flush_start;
  logic [BANKS-1:0]       bank_flush_busy;
  logic [BANKS-1:0]       bank_hit;
  logic [BANKS-1:0]       bank_miss;
  logic [BANKS-1:0]       bank_cpl_valid;
  logic [BANKS-1:0]       bank_cpl_ready;
  logic [BANKS-1:0][1:0]  bank_cpl_kind;
  logic [BANKS-1:0][7:0]  bank_cpl_tag;
  logic [BANKS-1:0][25:0] bank_cpl_loc;

  // banks and south queue
  logic [BANKS-1:0]        south_valid;
  logic [BANKS-1:0]        south_ready;
  logic [BANKS-1:0][7:0]   south_set;
  logic [BANKS-1:0]        south_miss_valid;
  logic [BANKS-1:0]        south_miss_kind;
  logic [BANKS-1:0][7:0]   south_miss_tag;
  logic [BANKS-1:0][21:0]  south_miss_map_tag;
  logic [BANKS-1:0][25:0]  south_miss_old;
  logic [BANKS-1:0][25:0]  south_miss_new;
  logic [BANKS-1:0]        south_wb_valid;
  logic [BANKS-1:0][21:0]  south_wb_map_tag;
  logic [BANKS-1:0][25:0]  south_wb_loc;

  // count store
  logic                    inc_valid;
  logic [11:0]             inc_seg;
  logic                    inc_close;
  logic                    inc_room;
  logic [BANKS-1:0]        bank_dec_valid;
  logic [BANKS-1:0]        bank_dec_ready;
  logic [BANKS-1:0][11:0]  bank_dec_seg;
  logic                    release_dec_valid;
  logic                    release_dec_ready;
  logic [11:0]             release_dec_seg;
  logic [1:0]              release_dec_queued;
  logic                    release_cpl_valid;
  logic                    release_cpl_ready;
  logic [1:0]              release_cpl_kind;
  logic [7:0]              release_cpl_tag;
  logic [25:0]             release_cpl_loc;
  logic                    control_valid;
  logic [1:0]              control_op;
  logic [11:0]             control_seg;
  logic [15:0]             control_word;
  logic                    control_done;
  logic [15:0]             control_data;
  logic                    victim_clear_valid;
  logic [11:0]             victim_clear_seg;
  logic                    victim_clear_done;
  logic [7:0]              scan_request;
  logic [7:0][6:0]         scan_address;
  logic [7:0]              scan_grant;
  logic [7:0][63:0]        scan_data;
  logic                    count_busy;
  logic                    count_error;
  logic                    count_init_busy;

  // status
  logic                    init_busy;
  logic                    intake_enable;
  logic                    flush_request;
  logic                    flush_busy;
  logic                    flush_done;
  logic                    open_valid;
  logic [25:0]             open_loc;
  logic [1:0]              buffered_count;
  logic [11:0]             buffered_seg0;
  logic [11:0]             buffered_seg1;
  logic [15:0]             relocs_pending;
  logic                    front_busy;
  logic                    host_accepted;
  logic                    reloc_accepted;
  logic                    south_busy;
  logic                    south_wb_empty;
  logic [15:0]             releases_outstanding;
  logic                    wb_transferred;
  logic                    sensor_enable;
  logic                    sensor_mode;
  logic                    sensor_seen;

  assign init_busy = count_init_busy | (bank_init_busy != '0);

  // no transfer while the logic behind a port is in reset
  assign host_ready = front_host_ready & ~ready_hold;
  assign rel_ready = front_rel_ready & ~ready_hold;
  assign seg_ready = front_seg_ready & ~ready_hold;
  assign rls_ready = south_rls_ready & ~ready_hold;
  assign axi_awready = regs_awready & ~axi_ready_hold;
  assign axi_wready = regs_wready & ~axi_ready_hold;
  assign axi_arready = regs_arready & ~axi_ready_hold;

  // scan chains are stitched in synthesis
  assign scan_out = '0;

  vam_reset u_reset (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .reset_front    (reset_front),
    .reset_bank     (reset_bank),
    .reset_south    (reset_south),
    .reset_count    (reset_count),
    .reset_picker   (reset_picker),
    .reset_regs     (reset_regs),
    .reset_sensor   (reset_sensor),
    .ready_hold     (ready_hold),
    .divider_clear  (divider_clear),
    .axi_reset      (axi_reset),
    .axi_ready_hold (axi_ready_hold),
    .xfer_reset     (xfer_reset)
  );

  vam_front u_front (
    .clk               (clk),
    .reset             (reset_front),
    .ready_hold        (ready_hold),
    .host_valid        (host_valid),
    .host_ready        (front_host_ready),
    .host_cmd          (host_cmd),
    .rel_valid         (rel_valid),
    .rel_ready         (front_rel_ready),
    .rel_lba           (rel_lba),
    .rel_old           (rel_old),
    .rel_new           (rel_new),
    .rel_tag           (rel_tag),
    .seg_valid         (seg_valid),
    .seg_ready         (front_seg_ready),
    .seg_id            (seg_id),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_kind          (cpl_kind),
    .cpl_tag           (cpl_tag),
    .cpl_loc           (cpl_loc),
    .dispatch_valid    (dispatch_valid),
    .dispatch_req      (dispatch_req),
    .bank_dequeue      (bank_dequeue),
    .bank_busy         (bank_busy),
    .bank_cpl_valid    (bank_cpl_valid),
    .bank_cpl_ready    (bank_cpl_ready),
    .bank_cpl_kind     (bank_cpl_kind),
    .bank_cpl_tag      (bank_cpl_tag),
    .bank_cpl_loc      (bank_cpl_loc),
    .release_cpl_valid (release_cpl_valid),
    .release_cpl_ready (release_cpl_ready),
    .release_cpl_kind  (release_cpl_kind),
    .release_cpl_tag   (release_cpl_tag),
    .release_cpl_loc   (release_cpl_loc),
    .inc_valid         (inc_valid),
    .inc_seg           (inc_seg),
    .inc_close         (inc_close),
    .inc_room          (inc_room),
    .flush_start       (flush_start),
    .bank_flush_busy   (bank_flush_busy),
    .south_wb_empty    (south_wb_empty),
    .intake_enable     (intake_enable),
    .flush_request     (flush_request),
    .init_busy         (init_busy),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .open_valid        (open_valid),
    .open_loc          (open_loc),
    .buffered_count    (buffered_count),
    .buffered_seg0     (buffered_seg0),
    .buffered_seg1     (buffered_seg1),
    .relocs_pending    (relocs_pending),
    .front_busy        (front_busy),
    .host_accepted     (host_accepted),
    .reloc_accepted    (reloc_accepted)
  );

  // map banks
  vam_bank u_bank0 (
    .clk                (clk),
    .reset              (reset_bank[0]),
    .dispatch_valid     (dispatch_valid[0]),
    .dispatch_req       (dispatch_req),
    .dequeue            (bank_dequeue[0]),
    .busy               (bank_busy[0]),
    .init_busy          (bank_init_busy[0]),
    .flush_start        (flush_start),
    .flush_busy         (bank_flush_busy[0]),
    .update_hit         (bank_hit[0]),
    .update_miss        (bank_miss[0]),
    .south_valid        (south_valid[0]),
    .south_ready        (south_ready[0]),
    .south_set          (south_set[0]),
    .south_miss_valid   (south_miss_valid[0]),
    .south_miss_kind    (south_miss_kind[0]),
    .south_miss_tag     (south_miss_tag[0]),
    .south_miss_map_tag (south_miss_map_tag[0]),
    .south_miss_old     (south_miss_old[0]),
    .south_miss_new     (south_miss_new[0]),
    .south_wb_valid     (south_wb_valid[0]),
    .south_wb_map_tag   (south_wb_map_tag[0]),
    .south_wb_loc       (south_wb_loc[0]),
    .dec_valid          (bank_dec_valid[0]),
    .dec_ready          (bank_dec_ready[0]),
    .dec_seg            (bank_dec_seg[0]),
    .cpl_valid          (bank_cpl_valid[0]),
    .cpl_ready          (bank_cpl_ready[0]),
    .cpl_kind           (bank_cpl_kind[0]),
    .cpl_tag            (bank_cpl_tag[0]),
    .cpl_loc            (bank_cpl_loc[0])
  );

  vam_bank u_bank1 (
    .clk                (clk),
    .reset              (reset_bank[1]),
    .dispatch_valid     (dispatch_valid[1]),
    .dispatch_req       (dispatch_req),
    .dequeue            (bank_dequeue[1]),
    .busy               (bank_busy[1]),
    .init_busy          (bank_init_busy[1]),
    .flush_start        (flush_start),
    .flush_busy         (bank_flush_busy[1]),
    .update_hit         (bank_hit[1]),
    .update_miss        (bank_miss[1]),
    .south_valid        (south_valid[1]),
    .south_ready        (south_ready[1]),
    .south_set          (south_set[1]),
    .south_miss_valid   (south_miss_valid[1]),
    .south_miss_kind    (south_miss_kind[1]),
    .south_miss_tag     (south_miss_tag[1]),
    .south_miss_map_tag (south_miss_map_tag[1]),
    .south_miss_old     (south_miss_old[1]),
    .south_miss_new     (south_miss_new[1]),
    .south_wb_valid     (south_wb_valid[1]),
    .south_wb_map_tag   (south_wb_map_tag[1]),
    .south_wb_loc       (south_wb_loc[1]),
    .dec_valid          (bank_dec_valid[1]),
    .dec_ready          (bank_dec_ready[1]),
    .dec_seg            (bank_dec_seg[1]),
    .cpl_valid          (bank_cpl_valid[1]),
    .cpl_ready          (bank_cpl_ready[1]),
    .cpl_kind           (bank_cpl_kind[1]),
    .cpl_tag            (bank_cpl_tag[1]),
    .cpl_loc            (bank_cpl_loc[1])
  );

  vam_bank u_bank2 (
    .clk                (clk),
    .reset              (reset_bank[2]),
    .dispatch_valid     (dispatch_valid[2]),
    .dispatch_req       (dispatch_req),
    .dequeue            (bank_dequeue[2]),
    .busy               (bank_busy[2]),
    .init_busy          (bank_init_busy[2]),
    .flush_start        (flush_start),
    .flush_busy         (bank_flush_busy[2]),
    .update_hit         (bank_hit[2]),
    .update_miss        (bank_miss[2]),
    .south_valid        (south_valid[2]),
    .south_ready        (south_ready[2]),
    .south_set          (south_set[2]),
    .south_miss_valid   (south_miss_valid[2]),
    .south_miss_kind    (south_miss_kind[2]),
    .south_miss_tag     (south_miss_tag[2]),
    .south_miss_map_tag (south_miss_map_tag[2]),
    .south_miss_old     (south_miss_old[2]),
    .south_miss_new     (south_miss_new[2]),
    .south_wb_valid     (south_wb_valid[2]),
    .south_wb_map_tag   (south_wb_map_tag[2]),
    .south_wb_loc       (south_wb_loc[2]),
    .dec_valid          (bank_dec_valid[2]),
    .dec_ready          (bank_dec_ready[2]),
    .dec_seg            (bank_dec_seg[2]),
    .cpl_valid          (bank_cpl_valid[2]),
    .cpl_ready          (bank_cpl_ready[2]),
    .cpl_kind           (bank_cpl_kind[2]),
    .cpl_tag            (bank_cpl_tag[2]),
    .cpl_loc            (bank_cpl_loc[2])
  );

  vam_bank u_bank3 (
    .clk                (clk),
    .reset              (reset_bank[3]),
    .dispatch_valid     (dispatch_valid[3]),
    .dispatch_req       (dispatch_req),
    .dequeue            (bank_dequeue[3]),
    .busy               (bank_busy[3]),
    .init_busy          (bank_init_busy[3]),
    .flush_start        (flush_start),
    .flush_busy         (bank_flush_busy[3]),
    .update_hit         (bank_hit[3]),
    .update_miss        (bank_miss[3]),
    .south_valid        (south_valid[3]),
    .south_ready        (south_ready[3]),
    .south_set          (south_set[3]),
    .south_miss_valid   (south_miss_valid[3]),
    .south_miss_kind    (south_miss_kind[3]),
    .south_miss_tag     (south_miss_tag[3]),
    .south_miss_map_tag (south_miss_map_tag[3]),
    .south_miss_old     (south_miss_old[3]),
    .south_miss_new     (south_miss_new[3]),
    .south_wb_valid     (south_wb_valid[3]),
    .south_wb_map_tag   (south_wb_map_tag[3]),
    .south_wb_loc       (south_wb_loc[3]),
    .dec_valid          (bank_dec_valid[3]),
    .dec_ready          (bank_dec_ready[3]),
    .dec_seg            (bank_dec_seg[3]),
    .cpl_valid          (bank_cpl_valid[3]),
    .cpl_ready          (bank_cpl_ready[3]),
    .cpl_kind           (bank_cpl_kind[3]),
    .cpl_tag            (bank_cpl_tag[3]),
    .cpl_loc            (bank_cpl_loc[3])
  );

  vam_south u_south (
    .clk                  (clk),
    .reset                (reset_south),
    .init_busy            (init_busy),
    .bank_valid           (south_valid),
    .bank_ready           (south_ready),
    .bank_set             (south_set),
    .bank_miss_valid      (south_miss_valid),
    .bank_miss_kind       (south_miss_kind),
    .bank_miss_tag        (south_miss_tag),
    .bank_miss_map_tag    (south_miss_map_tag),
    .bank_miss_old        (south_miss_old),
    .bank_miss_new        (south_miss_new),
    .bank_wb_valid        (south_wb_valid),
    .bank_wb_map_tag      (south_wb_map_tag),
    .bank_wb_loc          (south_wb_loc),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_kind            (miss_kind),
    .miss_lba             (miss_lba),
    .miss_old             (miss_old),
    .miss_new             (miss_new),
    .miss_tag             (miss_tag),
    .wb_valid             (wb_valid),
    .wb_ready             (wb_ready),
    .wb_lba               (wb_lba),
    .wb_loc               (wb_loc),
    .rls_valid            (rls_valid),
    .rls_ready            (south_rls_ready),
    .rls_kind             (rls_kind),
    .rls_tag              (rls_tag),
    .rls_old              (rls_old),
    .rls_new              (rls_new),
    .release_dec_valid    (release_dec_valid),
    .release_dec_ready    (release_dec_ready),
    .release_dec_seg      (release_dec_seg),
    .release_dec_queued   (release_dec_queued),
    .release_cpl_valid    (release_cpl_valid),
    .release_cpl_ready    (release_cpl_ready),
    .release_cpl_kind     (release_cpl_kind),
    .release_cpl_tag      (release_cpl_tag),
    .release_cpl_loc      (release_cpl_loc),
    .south_busy           (south_busy),
    .south_wb_empty       (south_wb_empty),
    .releases_outstanding (releases_outstanding),
    .wb_transferred       (wb_transferred)
  );

  vam_count u_count (
    .clk                (clk),
    .reset              (reset_count),
    .inc_valid          (inc_valid),
    .inc_seg            (inc_seg),
    .inc_close          (inc_close),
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
    .victim_clear_valid (victim_clear_valid),
    .victim_clear_seg   (victim_clear_seg),
    .victim_clear_done  (victim_clear_done),
    .scan_request       (scan_request),
    .scan_address       (scan_address),
    .scan_grant         (scan_grant),
    .scan_data          (scan_data),
    .count_busy         (count_busy),
    .count_error        (count_error),
    .init_busy          (count_init_busy)
  );

  vam_picker u_picker (
    .clk                (clk),
    .reset              (reset_picker),
    .scan_request       (scan_request),
    .scan_address       (scan_address),
    .scan_grant         (scan_grant),
    .scan_data          (scan_data),
    .victim_clear_valid (victim_clear_valid),
    .victim_clear_seg   (victim_clear_seg),
    .victim_clear_done  (victim_clear_done),
    .vic_valid          (vic_valid),
    .vic_ready          (vic_ready),
    .vic_seg            (vic_seg),
    .vic_count          (vic_count)
  );

  vam_regs u_regs (
    .clk                  (clk),
    .reset                (reset_regs),
    .xfer_reset           (xfer_reset),
    .axi_clk              (axi_clk),
    .axi_reset            (axi_reset),
    .axi_ready_hold       (axi_ready_hold),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (regs_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (regs_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (regs_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .intake_enable        (intake_enable),
    .flush_request        (flush_request),
    .sensor_enable        (sensor_enable),
    .sensor_mode          (sensor_mode),
    .init_busy            (count_init_busy),
    .bank_init_busy       (bank_init_busy),
    .flush_busy           (flush_busy),
    .flush_done           (flush_done),
    .front_busy           (front_busy),
    .bank_busy            (bank_busy),
    .south_busy           (south_busy),
    .count_busy           (count_busy),
    .count_error          (count_error),
    .releases_outstanding (releases_outstanding),
    .relocs_pending       (relocs_pending),
    .open_valid           (open_valid),
    .open_loc             (open_loc),
    .buffered_count       (buffered_count),
    .buffered_seg0        (buffered_seg0),
    .buffered_seg1        (buffered_seg1),
    .host_accepted        (host_accepted),
    .reloc_accepted       (reloc_accepted),
    .bank_hit             (bank_hit),
    .bank_miss            (bank_miss),
    .wb_transferred       (wb_transferred),
    .sns_data             (sns_data),
    .sns_mode             (sns_mode),
    .sensor_seen          (sensor_seen),
    .control_valid        (control_valid),
    .control_op           (control_op),
    .control_seg          (control_seg),
    .control_word         (control_word),
    .control_done         (control_done),
    .control_data         (control_data)
  );

  vam_sensor_ctrl u_sensor (
    .clk           (clk),
    .reset         (reset_sensor),
    .divider_clear (divider_clear),
    .test_mode     (test_mode),
    .sensor_enable (sensor_enable),
    .sensor_mode   (sensor_mode),
    .sns_valid     (sns_valid),
    .sns_mode      (sns_mode),
    .sns_data      (sns_data),
    .sensor_seen   (sensor_seen)
  );

  vam_bus u_bus (
    .clk           (clk),
    .scan_en       (scan_en),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data)
  );

endmodule
