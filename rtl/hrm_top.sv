// Top level of the hit-record merger, with four slices and the shared logic.
module hrm_top
  import hrm_pkg::*;
(
  // traversal lanes
  input  logic [3:0]    trv_valid,
  output logic [3:0]    trv_ready,
  input  logic [575:0]  trv_data,

  // prune answers
  output logic [3:0]    prune_valid,
  output logic [39:0]   prune_ray,
  output logic [31:0]   prune_tag,
  output logic [3:0]    prune_skip,

  // register-bank writes
  output logic [1:0]    rbw_valid,
  input  logic [1:0]    rbw_ready,
  output logic [11:0]   rbw_warp,
  output logic [15:0]   rbw_reg,
  output logic [31:0]   rbw_mask,
  output logic [1023:0] rbw_data,

  // trace launch
  input  logic          launch_valid,
  output logic          launch_ready,
  input  logic [9:0]    launch_ray,
  input  logic [5:0]    launch_warp,
  input  logic [4:0]    launch_lane,
  input  logic [7:0]    launch_reg,
  input  logic [3:0]    launch_fields,
  input  logic          launch_last,
  output logic          launch_done_valid,
  output logic [5:0]    launch_done_warp,

  // AXI4-Lite
  input  logic [11:0]   s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // clocks, resets and test
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  input  logic          scan_clk0,
  input  logic          scan_clk1,
  input  logic          scan_clk2,
  input  logic          scan_clk3,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail
);

  logic              clk;                   // top core-domain flops
  logic              axi_domain_clk;
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] scan_clk;
  logic              rst_n;
  logic              axi_domain_rst_n;
  logic              lanes_rst_n;           // port gating, one copy a group
  logic              prune_rst_n;
  logic              launch_rst_n;
  logic              write_rst_n;
  logic              axi_core_rst_n;
  logic              axi_port_rst_n;

  logic [SLICES-1:0][LANES-1:0]     lane_valid;
  logic [SLICES-1:0][LANES-1:0]     lane_box_valid;
  logic [SLICES-1:0][3:0]           fifo_count;
  logic [SLICES-1:0][2:0]           box_count;
  logic [SLICES-1:0]                slice_prune_valid;
  logic [SLICES-1:0][SLOT_W-1:0]    slice_prune_slot;
  logic [SLICES-1:0][TAG_W-1:0]     slice_prune_tag;
  logic [SLICES-1:0]                slice_prune_skip;
  logic [SLICES-1:0]                slice_launch_valid;
  logic [SLOT_W-1:0]                slice_launch_slot;
  logic [SLICES-1:0]                rec_valid;
  logic [SLICES-1:0]                rec_ready;
  logic [SLICES-1:0][SLOT_W-1:0]    rec_slot;
  logic [SLICES-1:0][RECORD_W-1:0]  rec_data;
  logic [SLICES-1:0]                err_inactive;
  logic [SLICES-1:0]                err_unknown;
  logic [SLICES-1:0]                slice_mbist_done;
  logic [SLICES-1:0][2:0]           slice_mbist_fail;
  logic                             prune_en;
  logic [SLICES-1:0][7:0]           slice_scan_out;

  logic                             event_accept;
  logic                             event_refuse;
  logic                             event_last;
  logic [WARP_W-1:0]                event_warp;
  logic [2:0]                       transit_valid;
  logic [2:0][WARP_W-1:0]           transit_warp;
  logic [SLICES-1:0]                bank_read;
  logic [SLICES-1:0][SLOT_W-1:0]    bank_read_slot;
  logic [SLICES-1:0][31:0]          bank_rdata;
  logic [1:0]                       finish_valid;
  logic [1:0][RAY_W-1:0]            finish_ray;
  logic [1:0][WARP_W-1:0]           finish_warp;

  logic                             mbist_active;
  logic                             slice_mbist_start;
  logic [15:0]                      fail_mask;
  logic [SLICES-1:0]                bist_mode;
  logic [SLICES-1:0]                bist_ce;
  logic [SLICES-1:0]                bist_we;
  logic [SLICES-1:0][SLOT_W-1:0]    bist_addr;
  logic [SLICES-1:0][31:0]          bist_wdata;

  logic                             write_request;
  logic                             write_listed;
  logic [2:0]                       write_index;
  logic                             write_value;
  logic [3:0]                       write_strobe;
  logic [2:0]                       read_index;
  logic [31:0]                      read_data;

  // CLOCKS AND RESETS
  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  hrm_clock_mux u_core_clock_mux (
    .core_clk  (core_clk),
    .scan_clk  (scan_clk0),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  hrm_clock_mux u_axi_clock_mux (
    .core_clk  (axi_clk),
    .scan_clk  (scan_clk0),
    .test_mode (test_mode),
    .clk_out   (axi_domain_clk)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_clock
    hrm_clock_mux u_slice_clock_mux (
      .core_clk  (core_clk),
      .scan_clk  (scan_clk[s]),
      .test_mode (test_mode),
      .clk_out   (slice_clk[s])
    );
  end

  // The core synchronizer runs on axi_clk, whose edges are also core_clk
  // edges, so the core domain and the AXI readies it gates enter reset at one
  // edge. From a core-only edge the AXI output budget could not be met.
  hrm_reset_sync #(
    .PORT_COPIES (5)
  ) u_core_reset_sync (
    .clk        (axi_domain_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .port_rst_n ({axi_core_rst_n, write_rst_n, launch_rst_n, prune_rst_n, lanes_rst_n})
  );

  hrm_reset_sync #(
    .PORT_COPIES (1)
  ) u_axi_reset_sync (
    .clk        (axi_domain_clk),
    .rst_pin_n  (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n      (axi_domain_rst_n),
    .port_rst_n (axi_port_rst_n)
  );

  // SCAN
  // Each chain runs from scan_in through u_slice0 to u_slice3, and every
  // partition segment ends in its own lockup latch. The flow puts the top's
  // own segment between u_slice3 and scan_out, so only the ports are rewired.
  assign scan_out = slice_scan_out[SLICES-1];

  // NORTH STRIP
  hrm_top_lanes u_lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (lanes_rst_n),
    .mbist_active (mbist_active),
    .trv_valid    (trv_valid),
    .trv_data     (trv_data),
    .trv_ready    (trv_ready),
    .fifo_count   (fifo_count),
    .box_count    (box_count),
    .lane_valid     (lane_valid),
    .lane_box_valid (lane_box_valid)
  );

  hrm_top_prune u_prune (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (prune_rst_n),
    .scan_en     (scan_en),
    .slice_valid (slice_prune_valid),
    .slice_slot  (slice_prune_slot),
    .slice_tag   (slice_prune_tag),
    .slice_skip  (slice_prune_skip),
    .prune_valid (prune_valid),
    .prune_ray   (prune_ray),
    .prune_tag   (prune_tag),
    .prune_skip  (prune_skip)
  );

  // SLICES
  hrm_slice u_slice0 (
    .clk          (slice_clk[0]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (slice_scan_out[0]),
    .lane_valid   (lane_valid[0]),
    .lane_box     (lane_box_valid[0]),
    .lane_data    (trv_data),
    .fifo_count   (fifo_count[0]),
    .box_count    (box_count[0]),
    .prune_valid  (slice_prune_valid[0]),
    .prune_slot   (slice_prune_slot[0]),
    .prune_tag    (slice_prune_tag[0]),
    .prune_skip   (slice_prune_skip[0]),
    .launch_valid (slice_launch_valid[0]),
    .launch_slot  (slice_launch_slot),
    .rec_valid    (rec_valid[0]),
    .rec_ready    (rec_ready[0]),
    .rec_slot     (rec_slot[0]),
    .rec_data     (rec_data[0]),
    .prune_en     (prune_en),
    .err_inactive (err_inactive[0]),
    .err_unknown  (err_unknown[0]),
    .mbist_start  (slice_mbist_start),
    .mbist_done   (slice_mbist_done[0]),
    .mbist_fail   (slice_mbist_fail[0])
  );

  hrm_slice u_slice1 (
    .clk          (slice_clk[1]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_out[0]),
    .scan_out     (slice_scan_out[1]),
    .lane_valid   (lane_valid[1]),
    .lane_box     (lane_box_valid[1]),
    .lane_data    (trv_data),
    .fifo_count   (fifo_count[1]),
    .box_count    (box_count[1]),
    .prune_valid  (slice_prune_valid[1]),
    .prune_slot   (slice_prune_slot[1]),
    .prune_tag    (slice_prune_tag[1]),
    .prune_skip   (slice_prune_skip[1]),
    .launch_valid (slice_launch_valid[1]),
    .launch_slot  (slice_launch_slot),
    .rec_valid    (rec_valid[1]),
    .rec_ready    (rec_ready[1]),
    .rec_slot     (rec_slot[1]),
    .rec_data     (rec_data[1]),
    .prune_en     (prune_en),
    .err_inactive (err_inactive[1]),
    .err_unknown  (err_unknown[1]),
    .mbist_start  (slice_mbist_start),
    .mbist_done   (slice_mbist_done[1]),
    .mbist_fail   (slice_mbist_fail[1])
  );

  hrm_slice u_slice2 (
    .clk          (slice_clk[2]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_out[1]),
    .scan_out     (slice_scan_out[2]),
    .lane_valid   (lane_valid[2]),
    .lane_box     (lane_box_valid[2]),
    .lane_data    (trv_data),
    .fifo_count   (fifo_count[2]),
    .box_count    (box_count[2]),
    .prune_valid  (slice_prune_valid[2]),
    .prune_slot   (slice_prune_slot[2]),
    .prune_tag    (slice_prune_tag[2]),
    .prune_skip   (slice_prune_skip[2]),
    .launch_valid (slice_launch_valid[2]),
    .launch_slot  (slice_launch_slot),
    .rec_valid    (rec_valid[2]),
    .rec_ready    (rec_ready[2]),
    .rec_slot     (rec_slot[2]),
    .rec_data     (rec_data[2]),
    .prune_en     (prune_en),
    .err_inactive (err_inactive[2]),
    .err_unknown  (err_unknown[2]),
    .mbist_start  (slice_mbist_start),
    .mbist_done   (slice_mbist_done[2]),
    .mbist_fail   (slice_mbist_fail[2])
  );

  hrm_slice u_slice3 (
    .clk          (slice_clk[3]),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_out[2]),
    .scan_out     (slice_scan_out[3]),
    .lane_valid   (lane_valid[3]),
    .lane_box     (lane_box_valid[3]),
    .lane_data    (trv_data),
    .fifo_count   (fifo_count[3]),
    .box_count    (box_count[3]),
    .prune_valid  (slice_prune_valid[3]),
    .prune_slot   (slice_prune_slot[3]),
    .prune_tag    (slice_prune_tag[3]),
    .prune_skip   (slice_prune_skip[3]),
    .launch_valid (slice_launch_valid[3]),
    .launch_slot  (slice_launch_slot),
    .rec_valid    (rec_valid[3]),
    .rec_ready    (rec_ready[3]),
    .rec_slot     (rec_slot[3]),
    .rec_data     (rec_data[3]),
    .prune_en     (prune_en),
    .err_inactive (err_inactive[3]),
    .err_unknown  (err_unknown[3]),
    .mbist_start  (slice_mbist_start),
    .mbist_done   (slice_mbist_done[3]),
    .mbist_fail   (slice_mbist_fail[3])
  );

  // WEST COLUMN
  hrm_top_launch u_launch (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (launch_rst_n),
    .scan_en            (scan_en),
    .mbist_active       (mbist_active),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_ray         (launch_ray),
    .launch_warp        (launch_warp),
    .launch_lane        (launch_lane),
    .launch_reg         (launch_reg),
    .launch_fields      (launch_fields),
    .launch_last        (launch_last),
    .slice_launch_valid (slice_launch_valid),
    .slice_launch_slot  (slice_launch_slot),
    .event_accept       (event_accept),
    .event_refuse       (event_refuse),
    .event_last         (event_last),
    .event_warp         (event_warp),
    .transit_valid      (transit_valid),
    .transit_warp       (transit_warp),
    .bank_read          (bank_read),
    .bank_read_slot     (bank_read_slot),
    .bank_rdata         (bank_rdata),
    .finish_valid       (finish_valid),
    .finish_ray         (finish_ray),
    .bist_mode          (bist_mode),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata)
  );

  hrm_top_warps u_warps (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (launch_rst_n),
    .event_accept      (event_accept),
    .event_last        (event_last),
    .event_warp        (event_warp),
    .finish_valid      (finish_valid),
    .finish_warp       (finish_warp),
    .transit_valid     (transit_valid),
    .transit_warp      (transit_warp),
    .launch_done_valid (launch_done_valid),
    .launch_done_warp  (launch_done_warp)
  );

  hrm_top_axi u_axi (
    .clk           (axi_domain_clk),
    .rst_n         (axi_domain_rst_n),
    .port_rst_n    (axi_port_rst_n),
    .core_rst_n    (axi_core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_request (write_request),
    .write_listed  (write_listed),
    .write_index   (write_index),
    .write_value   (write_value),
    .write_strobe  (write_strobe),
    .read_index    (read_index),
    .read_data     (read_data)
  );

  hrm_top_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_request  (write_request),
    .write_listed   (write_listed),
    .write_index    (write_index),
    .write_value    (write_value),
    .write_strobe   (write_strobe),
    .read_index     (read_index),
    .read_data      (read_data),
    .launch_refused (event_refuse),
    .err_inactive   (err_inactive),
    .err_unknown    (err_unknown),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .fail_mask      (fail_mask),
    .prune_en       (prune_en)
  );

  hrm_top_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en),
    .mbist_active (mbist_active),
    .slice_start  (slice_mbist_start),
    .slice_done   (slice_mbist_done),
    .slice_fail   (slice_mbist_fail),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bank_rdata   (bank_rdata),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .fail_mask    (fail_mask)
  );

  // SOUTH STRIP
  hrm_top_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (write_rst_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_slot       (rec_slot),
    .rec_data       (rec_data),
    .bank_read      (bank_read),
    .bank_read_slot (bank_read_slot),
    .bank_rdata     (bank_rdata),
    .rbw_valid      (rbw_valid),
    .rbw_ready      (rbw_ready),
    .rbw_warp       (rbw_warp),
    .rbw_reg        (rbw_reg),
    .rbw_mask       (rbw_mask),
    .rbw_data       (rbw_data),
    .finish_valid   (finish_valid),
    .finish_ray     (finish_ray),
    .finish_warp    (finish_warp)
  );

endmodule
