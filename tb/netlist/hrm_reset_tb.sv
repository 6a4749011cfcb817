`timescale 1ns / 1ps

// Four-state check that the final netlists drive no unknown control output once reset has acted.
module hrm_reset_tb;

  localparam int RESET_CYCLES   = 12;   // both resets, clocks running
  localparam int SETTLE_CYCLES  = 8;    // synchronizer and first reset edges
  localparam int RELEASE_CYCLES = 40;

  // DUT PORTS
  logic [3:0]    trv_valid;
  wire  [3:0]    trv_ready;
  logic [575:0]  trv_data;
  wire  [3:0]    prune_valid;
  wire  [39:0]   prune_ray;
  wire  [31:0]   prune_tag;
  wire  [3:0]    prune_skip;
  wire  [1:0]    rbw_valid;
  logic [1:0]    rbw_ready;
  wire  [11:0]   rbw_warp;
  wire  [15:0]   rbw_reg;
  wire  [31:0]   rbw_mask;
  wire  [1023:0] rbw_data;
  logic          launch_valid;
  wire           launch_ready;
  logic [9:0]    launch_ray;
  logic [5:0]    launch_warp;
  logic [4:0]    launch_lane;
  logic [7:0]    launch_reg;
  logic [3:0]    launch_fields;
  logic          launch_last;
  wire           launch_done_valid;
  wire  [5:0]    launch_done_warp;
  logic [11:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  logic [11:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready;
  logic          core_clk;
  logic          axi_clk;
  logic          core_rst_n;
  logic          axi_rst_n;
  logic          scan_clk0;
  logic          scan_clk1;
  logic          scan_clk2;
  logic          scan_clk3;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  logic          mbist_en;
  wire           mbist_done;
  wire           mbist_fail;

  hrm_top dut (
    .trv_valid         (trv_valid),
    .trv_ready         (trv_ready),
    .trv_data          (trv_data),
    .prune_valid       (prune_valid),
    .prune_ray         (prune_ray),
    .prune_tag         (prune_tag),
    .prune_skip        (prune_skip),
    .rbw_valid         (rbw_valid),
    .rbw_ready         (rbw_ready),
    .rbw_warp          (rbw_warp),
    .rbw_reg           (rbw_reg),
    .rbw_mask          (rbw_mask),
    .rbw_data          (rbw_data),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_ray        (launch_ray),
    .launch_warp       (launch_warp),
    .launch_lane       (launch_lane),
    .launch_reg        (launch_reg),
    .launch_fields     (launch_fields),
    .launch_last       (launch_last),
    .launch_done_valid (launch_done_valid),
    .launch_done_warp  (launch_done_warp),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_clk0         (scan_clk0),
    .scan_clk1         (scan_clk1),
    .scan_clk2         (scan_clk2),
    .scan_clk3         (scan_clk3),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 19;

  wire [CONTROLS-1:0] control = {
    trv_ready,
    prune_valid,
    rbw_valid,
    launch_ready,
    launch_done_valid,
    s_axi_awready,
    s_axi_wready,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rvalid,
    mbist_done,
    mbist_fail
  };

  function automatic string control_name(int bit_index);
    case (bit_index)
      18, 17, 16, 15: return $sformatf("trv_ready[%0d]", bit_index - 15);
      14, 13, 12, 11: return $sformatf("prune_valid[%0d]", bit_index - 11);
      10, 9:          return $sformatf("rbw_valid[%0d]", bit_index - 9);
      8:              return "launch_ready";
      7:              return "launch_done_valid";
      6:              return "s_axi_awready";
      5:              return "s_axi_wready";
      4:              return "s_axi_bvalid";
      3:              return "s_axi_arready";
      2:              return "s_axi_rvalid";
      1:              return "mbist_done";
      0:              return "mbist_fail";
      default:        return "unknown";
    endcase
  endfunction

  // CLOCKS
  // axi_clk toggles on every core_clk rising edge, so its rising edges fall on
  // every other one.
  int core_cycles = 0;

  initial begin
    core_clk = 0;
    axi_clk  = 0;
    forever begin
      #0.5555;
      core_clk = 1;
      axi_clk  = !axi_clk;
      core_cycles++;
      #0.5555;
      core_clk = 0;
    end
  end

  // CHECK
  // Every control output is looked at half a cycle after each edge, from the
  // time the resets have acted to the end.
  bit checking = 0;
  int unknowns = 0;
  int first_seen [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      first_seen[i] = -1;
  end

  always @(negedge core_clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknowns++;
          if (first_seen[i] < 0) begin
            first_seen[i] = core_cycles;
            $display("ERROR %s is %b at %.3f ns (core cycle %0d)", control_name(i), control[i], $realtime,
                     core_cycles);
          end
        end
      end
    end
  end

  // MAIN
  int failed_ports;

  initial begin
    trv_valid     = '0;
    trv_data      = '0;
    rbw_ready     = '0;
    launch_valid  = 0;
    launch_ray    = '0;
    launch_warp   = '0;
    launch_lane   = '0;
    launch_reg    = '0;
    launch_fields = '0;
    launch_last   = 0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
    scan_clk0     = 0;
    scan_clk1     = 0;
    scan_clk2     = 0;
    scan_clk3     = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = '0;
    mbist_en      = 0;
    core_rst_n    = 0;
    axi_rst_n     = 0;

    // both resets, then release
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
    $display("RESET released at %.3f ns, control outputs %b", $realtime, control);
    core_rst_n = 1;
    axi_rst_n  = 1;
    repeat (RELEASE_CYCLES) @(negedge core_clk);
    $display("RESET end at %.3f ns, control outputs %b", $realtime, control);

    failed_ports = 0;
    for (int i = 0; i < CONTROLS; i++)
      failed_ports += int'(first_seen[i] >= 0);
    if (failed_ports == 0) begin
      $display("RESET %0d control outputs known at every core cycle from cycle %0d to %0d", CONTROLS,
               SETTLE_CYCLES, core_cycles);
      $display("RESET PASS");
      $finish;
    end else begin
      $display("RESET FAIL: %0d control outputs unknown, %0d samples", failed_ports, unknowns);
      $fatal(1, "unknown control outputs after reset");
    end
  end

endmodule
