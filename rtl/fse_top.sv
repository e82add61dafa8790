// ----------------------------------------------------------------------------
// fse_top.sv  Tondela-FSE top level
// ----------------------------------------------------------------------------

module fse_top
  import fse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   rec_valid,
  input  logic [511:0] rec_data,
  output logic [7:0]   rec_credit,

  output logic         axis_tvalid,
  input  logic         axis_tready,
  output logic [127:0] axis_tdata,
  output logic         axis_tlast,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset and initialisation
  // --------------------------------------------------------------------------

  logic       core_rst_n;
  logic [3:0] slice_rst_n;
  logic [3:0] record_credits_full;
  logic [3:0] sweep_credits_full;
  logic       init_done;
  logic       credit_release;

  fse_reset_ctrl u_reset_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .slice_rst_n         (slice_rst_n),
    .record_credits_full (record_credits_full),
    .sweep_credits_full  (sweep_credits_full),
    .init_done           (init_done),
    .credit_release      (credit_release)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        cfg_request;
  logic        cfg_hold_write;
  logic [7:0]  cfg_hold_addr;
  logic [31:0] cfg_hold_wdata;
  logic        cfg_acknowledge;
  logic [31:0] cfg_read_data;

  logic [7:0]  port_enable;
  logic        sweep_enable;
  logic [31:0] ns_per_cycle;
  logic [23:0] sweep_interval;
  logic        flush_start;
  logic        flush_busy;
  logic        ctl_valid;
  logic [3:0]  ctl_addr;
  logic [31:0] ctl_data;
  logic        now_loaded;
  logic [31:0] now;
  logic [8:0]  vector_level;
  logic [7:0]  record_accepted;
  logic [7:0]  record_dropped;
  logic        vector_sent;

  fse_cfg_front u_cfg_front (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .request     (cfg_request),
    .hold_write  (cfg_hold_write),
    .hold_addr   (cfg_hold_addr),
    .hold_wdata  (cfg_hold_wdata),
    .acknowledge (cfg_acknowledge),
    .read_data   (cfg_read_data)
  );

  fse_cfg_regs u_cfg_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .request         (cfg_request),
    .hold_write      (cfg_hold_write),
    .hold_addr       (cfg_hold_addr),
    .hold_wdata      (cfg_hold_wdata),
    .acknowledge     (cfg_acknowledge),
    .read_data       (cfg_read_data),
    .port_enable     (port_enable),
    .sweep_enable    (sweep_enable),
    .ns_per_cycle    (ns_per_cycle),
    .sweep_interval  (sweep_interval),
    .flush_start     (flush_start),
    .ctl_valid       (ctl_valid),
    .ctl_addr        (ctl_addr),
    .ctl_data        (ctl_data),
    .now_loaded      (now_loaded),
    .now             (now),
    .flush_busy      (flush_busy),
    .vector_level    (vector_level),
    .record_accepted (record_accepted),
    .record_dropped  (record_dropped),
    .vector_sent     (vector_sent)
  );

  // --------------------------------------------------------------------------
  // Record ports
  // --------------------------------------------------------------------------

  logic [7:0][3:0]                port_queue_nonempty;
  logic [7:0][3:0][2:0]           port_queue_head;
  logic [7:0][3:0]                port_queue_pop;
  logic [7:0][7:0][RIN_BITS-1:0]  port_entry_data;
  logic [7:0]                     port_accept;
  logic [7:0][31:0]               port_timestamp;

  for (genvar n = 0; n < 8; n++) begin : gen_port
    fse_record_port u_record_port (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .port_enable      (port_enable[n]),
      .init_done        (init_done),
      .credit_release   (credit_release),
      .rec_valid        (rec_valid[n]),
      .rec_data         (rec_data[64 * n +: 64]),
      .rec_credit       (rec_credit[n]),
      .queue_nonempty   (port_queue_nonempty[n]),
      .queue_head       (port_queue_head[n]),
      .queue_pop        (port_queue_pop[n]),
      .entry_data       (port_entry_data[n]),
      .accept           (port_accept[n]),
      .accept_timestamp (port_timestamp[n]),
      .accept_pulse     (record_accepted[n]),
      .drop_pulse       (record_dropped[n])
    );
  end

  // --------------------------------------------------------------------------
  // Time base and sweeps
  // --------------------------------------------------------------------------

  logic [3:0]       swp_valid;
  logic [3:0][9:0]  swp_addr;
  logic [3:0][31:0] swp_now;
  logic [3:0]       swp_flush;
  logic [3:0]       swp_credit;

  fse_time_base u_time_base (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ns_per_cycle (ns_per_cycle),
    .accept       (port_accept),
    .timestamp    (port_timestamp),
    .now          (now),
    .now_loaded   (now_loaded)
  );

  fse_sweep u_sweep (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .now_loaded     (now_loaded),
    .sweep_enable   (sweep_enable),
    .sweep_interval (sweep_interval),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .swp_valid      (swp_valid),
    .swp_addr       (swp_addr),
    .swp_now        (swp_now),
    .swp_flush      (swp_flush),
    .swp_credit     (swp_credit),
    .credits_full   (sweep_credits_full)
  );

  // --------------------------------------------------------------------------
  // Arbiters, link stages and drain buffers of each slice
  // --------------------------------------------------------------------------

  logic [3:0]                 drain_ready;
  logic [3:0][VEC_BITS-1:0]   drain_vector;
  logic [3:0]                 drain_take;

  logic [3:0]                 slice_rin_valid;
  logic [3:0][RIN_BITS-1:0]   slice_rin_data;
  logic [3:0]                 slice_rin_credit;
  logic [3:0]                 slice_swp_valid;
  logic [3:0][9:0]            slice_swp_addr;
  logic [3:0][31:0]           slice_swp_now;
  logic [3:0]                 slice_swp_flush;
  logic [3:0]                 slice_swp_credit;
  logic [3:0]                 slice_ctl_valid;
  logic [3:0][3:0]            slice_ctl_addr;
  logic [3:0][31:0]           slice_ctl_data;
  logic [3:0]                 slice_drn_valid;
  logic [3:0][BEAT_BITS-1:0]  slice_drn_data;
  logic [3:0]                 slice_drn_last;
  logic [3:0]                 slice_drn_credit;

  for (genvar s = 0; s < 4; s++) begin : gen_link
    logic [7:0]                    request;
    logic [7:0][2:0]               head;
    logic [7:0][7:0][RIN_BITS-1:0] entries;
    logic [7:0]                    grant;

    logic                 arb_rin_valid;
    logic [RIN_BITS-1:0]  arb_rin_data;
    logic                 arb_rin_credit;
    logic                 top_drn_valid;
    logic [BEAT_BITS-1:0] top_drn_data;
    logic                 top_drn_last;
    logic                 top_drn_credit;

    for (genvar n = 0; n < 8; n++) begin : gen_request
      assign request[n]           = port_queue_nonempty[n][s];
      assign head[n]              = port_queue_head[n][s];
      assign entries[n]           = port_entry_data[n];
      assign port_queue_pop[n][s] = grant[n];
    end

    fse_slice_arbiter u_slice_arbiter (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .request      (request),
      .head         (head),
      .entry_data   (entries),
      .grant        (grant),
      .rin_valid    (arb_rin_valid),
      .rin_data     (arb_rin_data),
      .rin_credit   (arb_rin_credit),
      .credits_full (record_credits_full[s])
    );

    fse_link_stage u_link_stage (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .top_rin_valid  (arb_rin_valid),
      .top_rin_data   (arb_rin_data),
      .top_rin_credit (arb_rin_credit),
      .top_swp_valid  (swp_valid[s]),
      .top_swp_addr   (swp_addr[s]),
      .top_swp_now    (swp_now[s]),
      .top_swp_flush  (swp_flush[s]),
      .top_swp_credit (swp_credit[s]),
      .top_ctl_valid  (ctl_valid),
      .top_ctl_addr   (ctl_addr),
      .top_ctl_data   (ctl_data),
      .top_drn_valid  (top_drn_valid),
      .top_drn_data   (top_drn_data),
      .top_drn_last   (top_drn_last),
      .top_drn_credit (top_drn_credit),
      .rin_valid      (slice_rin_valid[s]),
      .rin_data       (slice_rin_data[s]),
      .rin_credit     (slice_rin_credit[s]),
      .swp_valid      (slice_swp_valid[s]),
      .swp_addr       (slice_swp_addr[s]),
      .swp_now        (slice_swp_now[s]),
      .swp_flush      (slice_swp_flush[s]),
      .swp_credit     (slice_swp_credit[s]),
      .ctl_valid      (slice_ctl_valid[s]),
      .ctl_addr       (slice_ctl_addr[s]),
      .ctl_data       (slice_ctl_data[s]),
      .drn_valid      (slice_drn_valid[s]),
      .drn_data       (slice_drn_data[s]),
      .drn_last       (slice_drn_last[s]),
      .drn_credit     (slice_drn_credit[s])
    );

    fse_drain_buffer u_drain_buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .drn_valid    (top_drn_valid),
      .drn_data     (top_drn_data),
      .drn_last     (top_drn_last),
      .drn_credit   (top_drn_credit),
      .vector_ready (drain_ready[s]),
      .vector       (drain_vector[s]),
      .vector_take  (drain_take[s])
    );
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  fse_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .rin_valid  (slice_rin_valid[0]),
    .rin_data   (slice_rin_data[0]),
    .rin_credit (slice_rin_credit[0]),
    .swp_valid  (slice_swp_valid[0]),
    .swp_addr   (slice_swp_addr[0]),
    .swp_now    (slice_swp_now[0]),
    .swp_flush  (slice_swp_flush[0]),
    .swp_credit (slice_swp_credit[0]),
    .ctl_valid  (slice_ctl_valid[0]),
    .ctl_addr   (slice_ctl_addr[0]),
    .ctl_data   (slice_ctl_data[0]),
    .drn_valid  (slice_drn_valid[0]),
    .drn_data   (slice_drn_data[0]),
    .drn_last   (slice_drn_last[0]),
    .drn_credit (slice_drn_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  fse_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .rin_valid  (slice_rin_valid[1]),
    .rin_data   (slice_rin_data[1]),
    .rin_credit (slice_rin_credit[1]),
    .swp_valid  (slice_swp_valid[1]),
    .swp_addr   (slice_swp_addr[1]),
    .swp_now    (slice_swp_now[1]),
    .swp_flush  (slice_swp_flush[1]),
    .swp_credit (slice_swp_credit[1]),
    .ctl_valid  (slice_ctl_valid[1]),
    .ctl_addr   (slice_ctl_addr[1]),
    .ctl_data   (slice_ctl_data[1]),
    .drn_valid  (slice_drn_valid[1]),
    .drn_data   (slice_drn_data[1]),
    .drn_last   (slice_drn_last[1]),
    .drn_credit (slice_drn_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  fse_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .rin_valid  (slice_rin_valid[2]),
    .rin_data   (slice_rin_data[2]),
    .rin_credit (slice_rin_credit[2]),
    .swp_valid  (slice_swp_valid[2]),
    .swp_addr   (slice_swp_addr[2]),
    .swp_now    (slice_swp_now[2]),
    .swp_flush  (slice_swp_flush[2]),
    .swp_credit (slice_swp_credit[2]),
    .ctl_valid  (slice_ctl_valid[2]),
    .ctl_addr   (slice_ctl_addr[2]),
    .ctl_data   (slice_ctl_data[2]),
    .drn_valid  (slice_drn_valid[2]),
    .drn_data   (slice_drn_data[2]),
    .drn_last   (slice_drn_last[2]),
    .drn_credit (slice_drn_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  fse_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .rin_valid  (slice_rin_valid[3]),
    .rin_data   (slice_rin_data[3]),
    .rin_credit (slice_rin_credit[3]),
    .swp_valid  (slice_swp_valid[3]),
    .swp_addr   (slice_swp_addr[3]),
    .swp_now    (slice_swp_now[3]),
    .swp_flush  (slice_swp_flush[3]),
    .swp_credit (slice_swp_credit[3]),
    .ctl_valid  (slice_ctl_valid[3]),
    .ctl_addr   (slice_ctl_addr[3]),
    .ctl_data   (slice_ctl_data[3]),
    .drn_valid  (slice_drn_valid[3]),
    .drn_data   (slice_drn_data[3]),
    .drn_last   (slice_drn_last[3]),
    .drn_credit (slice_drn_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // --------------------------------------------------------------------------
  // Drain merge, vector buffer and stream
  // --------------------------------------------------------------------------

  logic                 staging_valid;
  logic [VEC_BITS-1:0]  staging;
  logic                 staging_written;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_last;
  logic                 beat_ready;

  fse_drain_merge u_drain_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .vector_ready    (drain_ready),
    .vector          (drain_vector),
    .vector_take     (drain_take),
    .staging_valid   (staging_valid),
    .staging         (staging),
    .staging_written (staging_written)
  );

  fse_vector_buffer u_vector_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .staging_valid   (staging_valid),
    .staging         (staging),
    .staging_written (staging_written),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .level           (vector_level)
  );

  fse_axis_out u_axis_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tlast  (axis_tlast),
    .vector_sent (vector_sent)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after placement
  assign scan_out[43:32] = 12'd0;

endmodule
