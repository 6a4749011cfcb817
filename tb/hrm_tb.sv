`timescale 1ns / 1ps

module hrm_tb;

  import hrm_pkg::*;
  import hrm_model_pkg::*;
  import hrm_traffic_pkg::*;

  // DUT PORTS
  logic [3:0]    trv_valid;
  logic [3:0]    trv_ready;
  logic [575:0]  trv_data;
  logic [3:0]    prune_valid;
  logic [39:0]   prune_ray;
  logic [31:0]   prune_tag;
  logic [3:0]    prune_skip;
  logic [1:0]    rbw_valid;
  logic [1:0]    rbw_ready;
  logic [11:0]   rbw_warp;
  logic [15:0]   rbw_reg;
  logic [31:0]   rbw_mask;
  logic [1023:0] rbw_data;
  logic          launch_valid;
  logic          launch_ready;
  logic [9:0]    launch_ray;
  logic [5:0]    launch_warp;
  logic [4:0]    launch_lane;
  logic [7:0]    launch_reg;
  logic [3:0]    launch_fields;
  logic          launch_last;
  logic          launch_done_valid;
  logic [5:0]    launch_done_warp;
  logic [11:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [11:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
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
  logic [7:0]    scan_out;
  logic          mbist_en;
  logic          mbist_done;
  logic          mbist_fail;

  hrm_top dut (.*);

  // CLOCKS
  real period_ns;
  bit  scan_running = 0;
  int  shift_cycles = 0;
  realtime shift_start_ns = 0;

  initial begin
    core_clk  = 0;
    axi_clk   = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk  = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Four shift phases a quarter of 5 ns apart, phase 0 first.
  initial begin
    scan_clk0 = 0;
    scan_clk1 = 0;
    scan_clk2 = 0;
    scan_clk3 = 0;
    forever begin
      wait (scan_running);
      while (scan_running) begin
        scan_clk0 = 1;
        scan_clk2 = 0;
        #1.25;
        scan_clk1 = 1;
        scan_clk3 = 0;
        #1.25;
        scan_clk2 = 1;
        scan_clk0 = 0;
        scan_in   = 8'(random.below(256));
        #1.25;
        scan_clk3 = 1;
        scan_clk1 = 0;
        #1.25;
        shift_cycles++;
      end
      scan_clk0 = 0;
      scan_clk1 = 0;
      scan_clk2 = 0;
      scan_clk3 = 0;
    end
  end

  // Capture clocking: the four phases pulse together and serve as the functional clock.
  bit  scan_capture = 0;

  initial begin
    forever begin
      wait (scan_capture);
      while (scan_capture) begin
        #2.5;
        {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'b1111;
        #2.5;
        {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'b0000;
      end
    end
  end

  // SWEEP DISTANCES
  localparam logic [31:0] FP32_FOUR  = 32'h4080_0000;
  localparam logic [31:0] FP32_FIVE  = 32'h40A0_0000;
  localparam logic [31:0] FP32_SIX   = 32'h40C0_0000;
  localparam logic [31:0] FP32_SEVEN = 32'h40E0_0000;

  // BENCH STATE
  hrm_model   model;
  hrm_traffic traffic;
  hrm_random  random;
  string      test_name;
  int         seed;
  int         edge_count;
  int         edge_limit;
  int         trace_from;
  int         trace_to;

  // Reset pins as the synchronizers hold them: last is meta_n, middle is
  // sync_n, and before is the third stage that resets the domain.
  bit         core_pin_last;
  bit         core_pin_middle;
  bit         core_pin_before;
  bit         axi_pin_last;
  bit         axi_pin_middle;
  bit         axi_pin_before;
  bit         core_armed;
  bit         axi_armed;
  bit         model_on;
  int         release_edge;
  int         axi_release_edge;
  int         reset_entries;
  int         reset_entry_edge;
  int         axi_reset_entries;

  int         mbist_change_edge;
  bit         mbist_done_seen;
  int         mbist_done_edge;
  bit         mbist_fail_seen;
  logic [15:0] bist_mask;            // failing-macro mask the faults must give
  int         bist_fail_earliest;   // edges after mbist_en rises before a read can see the fault
  int         bist_length;

  bit         capture_start;
  bit         capture_on;           // model follows the design on the capture clock
  int         launch_stall;
  int         writer_idle;

  bit         traffic_on;
  int         rbw_mode;             // 0 ready, 1 random, 2 both ports together, 3 stalled
  int         rbw_percent;

  logic [3:0]   lanes_taken;
  logic [575:0] sampled_data;
  logic [WORD_W-1:0] lane_stream [LANES][$];
  bit           launch_taken;
  logic [1:0]   rbw_taken;
  bit           last_edge_axi;
  int           done_edge [WARPS];
  int           done_edges [WARPS][$];

  // AXI MASTER
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
  } axi_op_t;

  axi_op_t     write_ops [$];
  axi_op_t     read_ops  [$];
  axi_op_t     write_op;
  axi_op_t     read_op;
  bit          write_busy;
  bit          aw_pending;
  bit          w_pending;
  bit          write_accepted;
  int          write_started;
  bit          read_busy;
  bit          ar_pending;
  int          read_first;
  int          read_started;
  bit          b_held;
  logic [1:0]  b_held_resp;
  bit          r_held;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_resp;
  int          axi_ready_percent;
  int          aw_edge;
  int          w_edge;
  int          ar_edge;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  int          writes_done;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // SAMPLING BEFORE AN EDGE

  function automatic void check_reset_outputs();
    if (trv_ready != 0 || launch_ready || prune_valid != 0 || rbw_valid != 0 || launch_done_valid)
      fail($sformatf("core domain in reset: trv_ready %b launch_ready %b prune_valid %b rbw_valid %b launch_done_valid %b",
                     trv_ready, launch_ready, prune_valid, rbw_valid, launch_done_valid));
  endfunction

  function automatic void core_checks(int at_edge);
    bit mbist_quiet;

    model.begin_edge(at_edge);
    mbist_quiet = at_edge - mbist_change_edge > 4;

    // lane and launch ready
    if (trv_ready != 4'b0000 && trv_ready != 4'b1111)
      fail($sformatf("trv_ready lanes differ: %b", trv_ready));
    if (mbist_quiet && mbist_en) begin
      if (trv_ready != 0 || launch_ready)
        fail("trv_ready or launch_ready high while mbist_en is high");
    end else if (mbist_quiet) begin
      if (model.ready_must && !trv_ready[0])
        fail("trv_ready low although every FIFO and box queue has room");
      if (!model.ready_may && trv_ready[0])
        fail("trv_ready high although a FIFO or box queue is too full");
      if (launch_valid && !launch_ready)
        launch_stall++;
      else
        launch_stall = 0;
      if (launch_stall >= 2)
        fail("launch_ready low for two cycles with a launch waiting");
      if (writer_idle >= 4 && !launch_ready)
        fail("launch_ready low with no record in flight");
    end

    // BIST outputs
    if (!mbist_en && at_edge - mbist_change_edge > 6 && (mbist_done || mbist_fail))
      fail($sformatf("mbist_done %b mbist_fail %b with mbist_en low", mbist_done, mbist_fail));
    if (mbist_en && mbist_fail && !mbist_fail_seen) begin
      mbist_fail_seen = 1;
      if (bist_mask == 0)
        fail("mbist_fail is high with fault-free macros");
      else if (at_edge - mbist_change_edge < bist_fail_earliest)
        fail($sformatf("mbist_fail rose %0d edges after mbist_en, before any read could see the fault",
                       at_edge - mbist_change_edge));
    end
    if (mbist_en && mbist_fail_seen && !mbist_fail)
      fail("mbist_fail fell while mbist_en is high");
    if (mbist_en && mbist_done_seen && !mbist_done)
      fail("mbist_done fell while mbist_en is high");
    if (mbist_en && mbist_done && !mbist_done_seen) begin
      mbist_done_seen = 1;
      mbist_done_edge = at_edge;
      if (mbist_fail != (bist_mask != 0))
        fail($sformatf("mbist_fail %b when mbist_done rises, expected %b", mbist_fail, bist_mask != 0));
    end

    // answers and completions
    model.check_prune(prune_valid, prune_ray, prune_tag, prune_skip);
    model.check_launch_done(launch_done_valid, launch_done_warp);
    if (launch_done_valid) begin
      done_edge[launch_done_warp] = at_edge;
      done_edges[launch_done_warp].push_back(at_edge);
    end

    // transfers at this edge
    model.issue_step();
    for (int p = 0; p < 2; p++)
      if (rbw_taken[p])
        model.rbw_write(p, rbw_warp[6*p +: 6], rbw_reg[8*p +: 8], rbw_mask[16*p +: 16], rbw_data[512*p +: 512]);
    if (launch_taken)
      model.launch(int'(launch_ray), int'(launch_warp), int'(launch_lane), launch_reg, launch_fields, launch_last);
    for (int l = 0; l < LANES; l++)
      if (lanes_taken[l])
        model.accept_word(trv_data[WORD_W*l +: WORD_W]);
    model.end_edge();

    if (model.outstanding_records() == 0)
      writer_idle++;
    else
      writer_idle = 0;
  endfunction

  function automatic void axi_sample(int at_edge);
    bit axi_in_reset;
    bit core_in_reset;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;

    axi_in_reset  = !axi_pin_before;
    core_in_reset = !core_pin_before;

    if (axi_armed && axi_in_reset &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI domain in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (core_armed && core_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("core domain in reset: awready %b wready %b arready %b",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    if (!model_on || axi_in_reset)
      return;

    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire  = s_axi_wvalid && s_axi_wready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    b_fire  = s_axi_bvalid && s_axi_bready;
    r_fire  = s_axi_rvalid && s_axi_rready;

    // response rules
    if (s_axi_bvalid && !(write_busy && write_accepted))
      fail("bvalid with no write outstanding");
    if (b_held && (!s_axi_bvalid || s_axi_bresp != b_held_resp))
      fail("write response changed before it was taken");
    if (s_axi_rvalid && !(read_busy && !ar_pending))
      fail("rvalid with no read outstanding");
    if (r_held && (!s_axi_rvalid || s_axi_rdata != r_held_data || s_axi_rresp != r_held_resp))
      fail("read response changed before it was taken");
    b_held      = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held      = s_axi_rvalid && !s_axi_rready;
    r_held_data = s_axi_rdata;
    r_held_resp = s_axi_rresp;

    // write channel
    if (aw_fire) begin
      aw_pending = 0;
      aw_edge    = at_edge;
    end
    if (w_fire) begin
      w_pending = 0;
      w_edge    = at_edge;
    end
    if (write_busy && !aw_pending && !w_pending && !write_accepted) begin
      write_accepted = 1;
      model.write_accept(write_op.address, write_op.data, write_op.strobe);
    end
    if (b_fire && write_busy && write_accepted) begin
      model.write_response(s_axi_bresp);
      write_busy     = 0;
      write_accepted = 0;
      writes_done++;
    end
    if (write_busy && at_edge - write_started > 400) begin
      fail($sformatf("write to %03h not answered", write_op.address));
      model.abandon_write();
      write_busy     = 0;
      write_accepted = 0;
    end

    // read channel
    if (ar_fire) begin
      ar_pending = 0;
      read_first = at_edge;
      ar_edge    = at_edge;
    end
    if (r_fire && read_busy && !ar_pending) begin
      model.check_read(read_op.address, read_first, s_axi_rdata, s_axi_rresp);
      read_data = s_axi_rdata;
      read_resp = s_axi_rresp;
      read_busy = 0;
    end
    if (read_busy && at_edge - read_started > 400) begin
      fail($sformatf("read of %03h not answered", read_op.address));
      read_busy = 0;
    end
  endfunction

  function automatic void axi_reset_entry();
    if (write_busy && write_accepted)
      model.abandon_write();
    write_busy     = 0;
    write_accepted = 0;
    read_busy      = 0;
    b_held         = 0;
    r_held         = 0;
  endfunction

  function automatic void sample_edge();
    int at_edge;
    bit axi_edge;
    bit core_in_reset;
    bit entering;
    bit releasing;

    at_edge          = edge_count + 1;
    axi_edge         = !axi_clk;
    if (at_edge >= trace_from && at_edge <= trace_to)
      $display("TRACE %0d axi %b rst %b%b trv %b/%b launch %b/%b rbw %b/%b prune %b skip %b done %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b %08h",
               at_edge, axi_edge, core_rst_n, axi_rst_n, trv_valid, trv_ready, launch_valid, launch_ready,
               rbw_valid, rbw_ready, prune_valid, prune_skip, launch_done_valid, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_rdata);
    core_in_reset    = !core_pin_before;
    entering         = axi_edge && core_pin_before && !core_pin_middle;
    releasing        = axi_edge && !core_pin_before && core_pin_middle;
    model.edge_index = at_edge;
    lanes_taken      = trv_valid & trv_ready;
    sampled_data     = trv_data;
    launch_taken     = launch_valid && launch_ready;
    rbw_taken        = rbw_valid & rbw_ready;

    if (!test_mode) begin
      if (core_armed && core_in_reset) begin
        check_reset_outputs();
        lanes_taken  = 0;
        launch_taken = 0;
        rbw_taken    = 0;
        launch_stall = 0;
      end else if (model_on) begin
        core_checks(at_edge);
      end

      if (axi_edge)
        axi_sample(at_edge);

      if (entering && model_on) begin
        model.reset(at_edge);
        traffic.restart();
        reset_entries++;
        reset_entry_edge = at_edge;
      end
      if (releasing) begin
        if (!model_on)
          model.reset(at_edge);
        model_on     = 1;
        core_armed   = 1;
        release_edge = at_edge;
        writer_idle  = 100;
        launch_stall = 0;
      end
      if (!core_pin_before && !core_pin_middle && !core_pin_last)
        core_armed = 1;

      // AXI reset pin, seen at axi_clk edges only
      if (axi_edge) begin
        if (axi_pin_before && !axi_pin_middle && model_on) begin
          axi_reset_entry();
          axi_reset_entries++;
        end
        if (!axi_pin_before && axi_pin_middle)
          axi_release_edge = at_edge;
        if (!axi_pin_before && !axi_pin_middle && !axi_pin_last)
          axi_armed = 1;
        axi_pin_before = axi_pin_middle;
        axi_pin_middle = axi_pin_last;
        axi_pin_last   = axi_rst_n;
      end
    end else begin
      if (capture_start) begin
        model.reset(at_edge);
        capture_start = 0;
        capture_on    = 1;
      end

      // the reset pin acts at this edge, with no synchronizer
      if (capture_on && !core_rst_n) begin
        check_reset_outputs();
        model.reset(at_edge);
        if (traffic_on)
          traffic.restart();
        reset_entries++;
      end else if (capture_on) begin
        core_checks(at_edge);
      end
      if (!capture_on || !core_rst_n) begin
        lanes_taken  = 0;
        launch_taken = 0;
        rbw_taken    = 0;
      end
    end

    // core reset pin, synchronized at axi_clk edges too
    if (axi_edge) begin
      core_pin_before = core_pin_middle;
      core_pin_middle = core_pin_last;
      core_pin_last   = core_rst_n;
    end
    last_edge_axi   = axi_edge;
  endfunction

  // DRIVING AFTER AN EDGE

  function automatic void axi_drive();
    if (!write_busy && write_ops.size() > 0) begin
      write_op       = write_ops.pop_front();
      write_busy     = 1;
      aw_pending     = 1;
      w_pending      = 1;
      write_accepted = 0;
      write_started  = edge_count;
    end
    if (write_busy && aw_pending) begin
      if (write_op.address_delay > 0)
        write_op.address_delay--;
      else begin
        s_axi_awvalid = 1;
        s_axi_awaddr  = write_op.address;
        s_axi_awprot  = 3'(random.below(8));
      end
    end else begin
      s_axi_awvalid = 0;
    end
    if (write_busy && w_pending) begin
      if (write_op.data_delay > 0)
        write_op.data_delay--;
      else begin
        s_axi_wvalid = 1;
        s_axi_wdata  = write_op.data;
        s_axi_wstrb  = write_op.strobe;
      end
    end else begin
      s_axi_wvalid = 0;
    end
    s_axi_bready = random.percent(axi_ready_percent);

    if (!read_busy && read_ops.size() > 0) begin
      read_op      = read_ops.pop_front();
      read_busy    = 1;
      ar_pending   = 1;
      read_started = edge_count;
    end
    if (read_busy && ar_pending) begin
      if (read_op.address_delay > 0)
        read_op.address_delay--;
      else begin
        s_axi_arvalid = 1;
        s_axi_araddr  = read_op.address;
        s_axi_arprot  = 3'(random.below(8));
      end
    end else begin
      s_axi_arvalid = 0;
    end
    s_axi_rready = random.percent(axi_ready_percent);
  endfunction

  function automatic void after_edge();
    case (rbw_mode)
      0:       rbw_ready = 2'b11;
      1:       rbw_ready = {random.percent(rbw_percent), random.percent(rbw_percent)};
      2:       rbw_ready = {2{&rbw_valid}};
      default: rbw_ready = 2'b00;
    endcase

    if (last_edge_axi)
      axi_drive();

    if (traffic_on) begin
      traffic.after_edge(edge_count, lanes_taken, launch_taken);
      for (int l = 0; l < LANES; l++) begin
        trv_valid[l]                 = traffic.lane_valid[l];
        trv_data[WORD_W*l +: WORD_W] = traffic.lane_word[l];
      end
      launch_valid  = traffic.launch_valid;
      launch_ray    = RAY_W'(traffic.launch_ray);
      launch_warp   = WARP_W'(traffic.launch_warp);
      launch_lane   = LANE_W'(traffic.launch_lane);
      launch_reg    = traffic.launch_register;
      launch_fields = traffic.launch_fields;
      launch_last   = traffic.launch_last;
    end
  endfunction

  // One process samples and drives every cycle, and the test code runs after it.
  event stepped;

  initial begin
    wait (model != null);
    forever begin
      if (scan_capture)
        @(negedge scan_clk0);
      else
        @(negedge core_clk);
      sample_edge();
      if (scan_capture) begin
        @(posedge scan_clk0);
        edge_count++;
        #1.25;
      end else begin
        @(posedge core_clk);
        edge_count++;
        #(period_ns / 4.0);
      end
      after_edge();
      if (edge_count >= edge_limit) begin
        $display("BENCH FAIL: watchdog after %0d edges", edge_count);
        $finish;
      end
      if (model.errors > model.print_limit) begin
        $display("BENCH FAIL: %0d errors, stopped at edge %0d", model.errors, edge_count);
        $finish;
      end
      ->stepped;
    end
  end

  task automatic cycle();
    @(stepped);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      cycle();
  endtask

  // DIRECTED HELPERS

  function automatic logic [WORD_W-1:0] make_word(logic [2:0] kind, int ray, logic [31:0] distance, logic [95:0] body);
    logic [WORD_W-1:0] word;
    word                       = random.bits144();
    word[TYPE_LSB +: 3]        = kind;
    word[RAY_LSB +: RAY_W]     = RAY_W'(ray);
    word[DIST_LSB +: 32]       = distance;
    word[BODY_LSB +: BODY_W]   = body;
    return word;
  endfunction

  function automatic logic [95:0] hit_body(logic [31:0] u, logic [31:0] v, int primitive_index);
    logic [95:0] body;
    body                     = {random.word(), random.word(), random.word()};
    body[BARY_U_LSB +: 32]   = u;
    body[BARY_V_LSB +: 32]   = v;
    body[PRIM_LSB +: 20]     = 20'(primitive_index);
    return body;
  endfunction

  function automatic logic [95:0] tag_body(int tag);
    logic [95:0] body;
    body       = {random.word(), random.word(), random.word()};
    body[7:0]  = 8'(tag);
    return body;
  endfunction

  function automatic void drive_launch(int ray, int warp, int lane, int register_number, logic [3:0] fields, bit last);
    launch_valid  = 1;
    launch_ray    = RAY_W'(ray);
    launch_warp   = WARP_W'(warp);
    launch_lane   = LANE_W'(lane);
    launch_reg    = 8'(register_number);
    launch_fields = fields;
    launch_last   = last;
  endfunction

  task automatic send_launch(int ray, int warp, int lane, int register_number, logic [3:0] fields, bit last);
    drive_launch(ray, warp, lane, register_number, fields, last);
    do
      cycle();
    while (!launch_taken);
    launch_valid = 0;
  endtask

  // Words on the lanes whose bit is set in valid, held until taken.
  task automatic send_words(logic [3:0] valid, logic [WORD_W-1:0] word0, logic [WORD_W-1:0] word1,
                            logic [WORD_W-1:0] word2, logic [WORD_W-1:0] word3);
    trv_valid = valid;
    trv_data  = {word3, word2, word1, word0};
    do
      cycle();
    while (lanes_taken != valid);
    trv_valid = 0;
  endtask

  task automatic send_one(logic [WORD_W-1:0] word);
    send_words(4'b0001, word, '0, '0, '0);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           int address_delay = 0, int data_delay = 0);
    axi_op_t op;
    op.address       = address;
    op.data          = data;
    op.strobe        = strobe;
    op.address_delay = address_delay;
    op.data_delay    = data_delay;
    write_ops.push_back(op);
  endtask

  task automatic axi_read(logic [11:0] address, int delay = 0);
    axi_op_t op;
    op.address       = address;
    op.data          = 0;
    op.strobe        = 0;
    op.address_delay = delay;
    op.data_delay    = 0;
    read_ops.push_back(op);
  endtask

  function automatic bit axi_idle();
    return !write_busy && !read_busy && write_ops.size() == 0 && read_ops.size() == 0;
  endfunction

  task automatic axi_wait();
    int start;
    start = edge_count;
    while (!axi_idle()) begin
      cycle();
      if (edge_count - start > 2000) begin
        fail("AXI operations did not finish");
        break;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = edge_count;
    while (!(model.idle() && trv_valid == 0 && !launch_valid && axi_idle())) begin
      cycle();
      if (edge_count - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d records, %0d completions, slice 0 FIFO %0d..%0d of %0d",
                       limit, model.records.size(), model.completions.size(),
                       model.issued_low[0], model.issued_high[0], model.accepted[0]));
        break;
      end
    end
  endtask

  task automatic stop_traffic();
    int start;
    traffic.launches_on = 0;
    traffic.words_on    = 0;
    start = edge_count;
    while (!traffic.quiet() && edge_count - start < 2000)
      cycle();
    traffic_on   = 0;
    trv_valid    = 0;
    launch_valid = 0;
  endtask

  task automatic start_traffic();
    model.freed_rays.delete();
    model.reported_warps.delete();
    traffic.restart();
    traffic.launches_on = 1;
    traffic.words_on    = 1;
    traffic_on          = 1;
  endtask

  task automatic read_counters();
    axi_read(ADDR_REFUSED);
    for (int s = 0; s < SLICES; s++)
      axi_read(ADDR_SLICE_ERR + 12'(4 * s));
    axi_read(ADDR_CTRL);
    axi_wait();
  endtask

  task automatic power_on_reset();
    core_rst_n = 0;
    axi_rst_n  = 0;
    run_cycles(12);
    core_rst_n = 1;
    axi_rst_n  = 1;
    while (!model_on)
      cycle();
    run_cycles(4);
  endtask

  task automatic finish_run();
    if (traffic_on)
      stop_traffic();
    wait_idle(6000);
    run_cycles(COUNT_SLACK + 4);
    read_counters();
    $display("SUMMARY words %0d boxes %0d (%0d not exact) records %0d writes %0d reports %0d largest box latency %0d edges",
             traffic.words_sent, model.boxes_answered, model.boxes_loose, model.records_seen, model.writes_seen,
             model.reports_seen, model.max_box_latency);
    $display("INFO warp reports: %0d completions taken back by a launch, %0d last launches for a pending warp, %0d reports held by a launch",
             model.delayed_completions, model.repeated_lasts, model.held_reports);
    $display("FIGURE cycles %0d", edge_count);
    if (model.errors != 0)
      $display("BENCH FAIL: %0d errors", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // TESTS

  task automatic test_workload();
    int   window;
    int   taken;
    int   start_edge;
    real  start_ns;
    int   low_ready;
    int   idle_lanes;

    start_traffic();
    run_cycles(400);

    window     = 2000;
    taken      = 0;
    low_ready  = 0;
    idle_lanes = 0;
    start_edge = edge_count;
    start_ns   = $realtime;
    repeat (window) begin
      cycle();
      taken += $countones(lanes_taken);
      if (trv_ready != 4'b1111) begin
        low_ready++;
        if (low_ready <= 5)
          fail($sformatf("trv_ready %b in the steady window", trv_ready));
      end
      if (trv_valid != 4'b1111)
        idle_lanes++;
    end
    $display("FIGURE results_per_kcycle %0d", taken * 1000 / window);
    $display("FIGURE steady_start_ns %0d", int'(start_ns));
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    if (idle_lanes != 0)
      fail($sformatf("traffic left lanes idle in %0d cycles of the steady window", idle_lanes));
    if (model.reports_seen == 0)
      fail("no warp completed in the workload");
  endtask

  task automatic test_random();
    int draw;

    rbw_mode                   = 1;
    traffic.spread             = (seed % 2 == 1) ? 1 : 2;
    traffic.lane_percent       = 70;
    traffic.same_ray_percent   = 20;
    traffic.box_percent        = 40;
    traffic.instance_percent   = 10;
    traffic.unknown_percent    = 3;
    traffic.dead_percent       = 3;
    traffic.script_min         = 2;
    traffic.script_max         = 12;
    traffic.pool_target        = 6;
    traffic.launch_percent     = 60;
    traffic.refuse_percent     = 5;
    traffic.late_percent       = 8;
    traffic.zero_field_percent = 5;
    traffic.all_fields         = 0;
    traffic.warp_min           = 1;
    traffic.warp_max           = 12;
    traffic.special_percent    = 10;
    traffic.tie_percent        = 15;
    rbw_percent                = (seed % 2 == 1) ? 70 : 45;
    axi_ready_percent          = 50;
    traffic.reserve_dead(2);
    start_traffic();
    repeat (4000) begin
      cycle();
      if (random.percent(3) && write_ops.size() + read_ops.size() < 2) begin
        draw = random.below(10);
        case (draw)
          0, 1, 2, 3: axi_read(12'(4 * random.below(9)), random.below(3));
          4:          axi_read(12'h020 + 12'(4 * random.below(1000)));
          5, 6:       axi_write(ADDR_CTRL, random.word(), 4'(random.below(16)), random.below(3), random.below(3));
          7, 8:       axi_write(ADDR_REFUSED + 12'(4 * random.below(5)), random.word(), 4'(random.below(16)),
                                random.below(3), random.below(3));
          default:    axi_write(12'h100 + 12'(4 * random.below(100)), random.word(), 4'hF);
        endcase
      end
    end
  endtask

  // Four lanes on one ray: ties, instances in between, boxes behind queued hits, forwarding.
  task automatic hit_pattern(int ray, int warp, int lane, logic [3:0] fields);
    send_launch(ray, warp, lane, 16 * lane, fields, 0);
    run_cycles(8);
    send_words(4'b1111,
               make_word(MSG_TRI, ray, 32'h4000_0000, hit_body(random.word(), random.word(), 1)),
               make_word(MSG_TRI, ray, 32'h4000_0000, hit_body(random.word(), random.word(), 2)),
               make_word(MSG_TRI, ray, 32'h4000_0000, hit_body(random.word(), random.word(), 3)),
               make_word(MSG_TRI, ray, 32'h4000_0000, hit_body(random.word(), random.word(), 4)));
    send_words(4'b1111,
               make_word(MSG_INST, ray, random.word(), {64'h0, 32'(32'hA000_0000 + ray)}),
               make_word(MSG_TRI, ray, 32'h3FC0_0000, hit_body(random.word(), random.word(), 11)),
               make_word(MSG_INST, ray, random.word(), {64'h0, 32'(32'hB000_0000 + ray)}),
               make_word(MSG_TRI, ray, 32'h3FC0_0000, hit_body(random.word(), random.word(), 13)));
    send_words(4'b1111,
               make_word(MSG_BOX, ray, 32'h3F80_0000, tag_body(1)),
               make_word(MSG_BOX, ray, 32'h3FC0_0000, tag_body(2)),
               make_word(MSG_BOX, ray, 32'h3FE0_0000, tag_body(3)),
               make_word(MSG_BOX, ray, 32'h4040_0000, tag_body(4)));
    send_words(4'b1111,
               make_word(MSG_TRI, ray, 32'h3FA0_0000, hit_body(random.word(), random.word(), 21)),
               make_word(MSG_TRI, ray, 32'h3FA0_0000, hit_body(random.word(), random.word(), 22)),
               make_word(MSG_BOX, ray, 32'h3FA6_6666, tag_body(5)),
               make_word(MSG_TRI, ray, 32'h3F80_0000, hit_body(random.word(), random.word(), 24)));
    // one hit a cycle on the same ray
    send_one(make_word(MSG_TRI, ray, 32'h3F66_6666, hit_body(random.word(), random.word(), 31)));
    send_one(make_word(MSG_TRI, ray, 32'h3F4C_CCCD, hit_body(random.word(), random.word(), 32)));
    send_one(make_word(MSG_BOX, ray, 32'h3F50_0000, tag_body(6)));
    send_one(make_word(MSG_TRI, ray, 32'h3F4C_CCCD, hit_body(random.word(), random.word(), 33)));
    send_one(make_word(MSG_INST, ray, random.word(), {64'h0, 32'(32'hC000_0000 + ray)}));
    send_one(make_word(MSG_TRI, ray, 32'h3F40_0000, hit_body(random.word(), random.word(), 34)));
    send_one(make_word(MSG_BOX, ray, 32'h3F48_0000, tag_body(7)));
    send_one(make_word(MSG_TRI, ray, 32'h3F59_999A, hit_body(random.word(), random.word(), 35)));
    send_one(make_word(MSG_BOX, ray, 32'h3F40_0000, tag_body(8)));
    send_one(make_word(MSG_BOX, ray, 32'h3F40_0001, tag_body(9)));

    // A box taken at the edge after a closer hit is issued ahead of it and must not see it.
    // The other boxes are issued one, two and three cycles behind a closer hit and must see it.
    while (model.issued_low[ray % SLICES] != model.accepted[ray % SLICES])
      cycle();
    send_one(make_word(MSG_TRI, ray, 32'h3F30_0000, hit_body(random.word(), random.word(), 36)));
    send_one(make_word(MSG_BOX, ray, 32'h3F38_0000, tag_body(10)));
    send_one(make_word(MSG_TRI, ray, 32'h3F20_0000, hit_body(random.word(), random.word(), 37)));
    cycle();
    send_one(make_word(MSG_BOX, ray, 32'h3F28_0000, tag_body(11)));
    send_one(make_word(MSG_TRI, ray, 32'h3F10_0000, hit_body(random.word(), random.word(), 38)));
    run_cycles(2);
    send_one(make_word(MSG_BOX, ray, 32'h3F18_0000, tag_body(12)));
    send_one(make_word(MSG_TRI, ray, 32'h3F00_0000, hit_body(random.word(), random.word(), 39)));
    run_cycles(3);
    send_one(make_word(MSG_BOX, ray, 32'h3F08_0000, tag_body(13)));
    send_one(make_word(MSG_DONE, ray, random.word(), {random.word(), random.word(), random.word()}));
  endtask

  task automatic test_repeat();
    for (int s = 0; s < SLICES; s++)
      hit_pattern(100 + s, 5, 4 * s + 1, 4'hF);
    for (int s = 0; s < SLICES; s++)
      hit_pattern(200 + s, 6, 4 * s + 18, 4'(4'h9 + s));
    wait_idle(500);

    traffic.spread           = 1;
    traffic.same_ray_percent = 90;
    traffic.tie_percent      = 40;
    traffic.instance_percent = 25;
    traffic.box_percent      = 30;
    traffic.pool_target      = 2;
    traffic.script_min       = 20;
    traffic.script_max       = 40;
    traffic.warp_min         = 4;
    traffic.warp_max         = 16;
    traffic.all_fields       = 0;
    start_traffic();
    run_cycles(1200);
  endtask

  task automatic test_boxes();
    int bursts;
    bit all_boxes;
    int slice;

    bursts                   = 0;
    traffic.spread           = 2;
    traffic.box_percent      = 85;
    traffic.instance_percent = 5;
    traffic.pool_target      = 4;
    traffic.script_min       = 10;
    traffic.script_max       = 30;
    traffic.tie_percent      = 30;
    traffic.warp_min         = 4;
    traffic.warp_max         = 16;
    start_traffic();
    repeat (1500) begin
      cycle();
      if (lanes_taken == 4'b1111) begin
        all_boxes = 1;
        slice     = sampled_data[RAY_LSB +: 2];
        for (int l = 0; l < LANES; l++)
          if (sampled_data[WORD_W*l + TYPE_LSB +: 3] != MSG_BOX || sampled_data[WORD_W*l + RAY_LSB +: 2] != slice)
            all_boxes = 0;
        if (all_boxes)
          bursts++;
      end
    end
    $display("INFO four-box bursts to one slice: %0d", bursts);
    if (bursts < 20)
      fail($sformatf("only %0d four-box bursts", bursts));
  endtask

  task automatic distance_pattern(int ray, int warp, int lane, logic [31:0] u, logic [31:0] v);
    send_launch(ray, warp, lane, 200 + lane, 4'hF, lane == 3);
    run_cycles(8);
    send_one(make_word(MSG_TRI, ray, 32'hFFC0_0000, hit_body(u, v, 1)));
    send_one(make_word(MSG_BOX, ray, 32'h3F80_0000, tag_body(1)));
    send_one(make_word(MSG_TRI, ray, 32'h4000_0000, hit_body(v, u, 2)));
    send_one(make_word(MSG_BOX, ray, 32'hFFC0_0000, tag_body(2)));
    send_one(make_word(MSG_BOX, ray, 32'h7FC0_0000, tag_body(3)));
    send_one(make_word(MSG_BOX, ray, 32'h8000_0000, tag_body(4)));
    send_one(make_word(MSG_BOX, ray, 32'h7F80_0000, tag_body(5)));
    send_one(make_word(MSG_BOX, ray, 32'h4000_0000, tag_body(6)));
    send_one(make_word(MSG_BOX, ray, 32'h4000_0001, tag_body(7)));
    send_one(make_word(MSG_TRI, ray, 32'h7FC0_0000, hit_body(u, u, 3)));
    send_one(make_word(MSG_TRI, ray, 32'h7F80_0000, hit_body(v, v, 4)));
    send_one(make_word(MSG_TRI, ray, 32'h0000_0001, hit_body(u, v, 5)));
    send_one(make_word(MSG_BOX, ray, 32'h0000_0001, tag_body(8)));
    send_one(make_word(MSG_BOX, ray, 32'h0000_0002, tag_body(9)));
    send_one(make_word(MSG_BOX, ray, 32'h8000_0005, tag_body(10)));
    send_one(make_word(MSG_TRI, ray, 32'h8000_0000, hit_body(u, v, 6)));
    send_one(make_word(MSG_BOX, ray, 32'h0000_0000, tag_body(11)));
    send_one(make_word(MSG_BOX, ray, 32'h0000_0001, tag_body(12)));
    send_one(make_word(MSG_BOX, ray, 32'hBF80_0000, tag_body(13)));
    send_one(make_word(MSG_TRI, ray, 32'hBF80_0000, hit_body(v, u, 7)));
    send_one(make_word(MSG_TRI, ray, 32'hFFFF_FFFF, hit_body(v, u, 8)));
    send_one(make_word(MSG_DONE, ray, random.word(), {random.word(), random.word(), random.word()}));
  endtask

  task automatic test_distances();
    logic [31:0] inputs  [24];
    logic [15:0] outputs [24];
    logic [31:0] barys   [8];

    // conversion table of the model, from IEEE 754 round to nearest even
    inputs  = '{32'h3F80_1000, 32'h3F80_3000, 32'h3F80_1001, 32'h477F_F000, 32'h477F_EFFF, 32'h4780_0000,
                32'h3380_0000, 32'h3300_0000, 32'h3300_0001, 32'h33C0_0000, 32'h3880_0000, 32'h387F_F000,
                32'h0000_0001, 32'h8000_0001, 32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hC780_0000,
                32'h3EAA_AAAB, 32'h3800_0000, 32'h337F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h8000_0000};
    outputs = '{16'h3C00, 16'h3C02, 16'h3C01, 16'h7C00, 16'h7BFF, 16'h7C00,
                16'h0001, 16'h0000, 16'h0001, 16'h0002, 16'h0400, 16'h0400,
                16'h0000, 16'h8000, 16'h7E00, 16'hFE00, 16'h7E00, 16'hFC00,
                16'h3555, 16'h0200, 16'h0001, 16'h7C00, 16'hFC00, 16'h8000};
    foreach (inputs[i])
      if (fp32_to_fp16(inputs[i]) != outputs[i])
        fail($sformatf("model converts %08h to %04h, expected %04h", inputs[i], fp32_to_fp16(inputs[i]), outputs[i]));

    barys = '{32'h3F80_1000, 32'h477F_F000, 32'h3300_0000, 32'h33C0_0000,
              32'hFFC0_0000, 32'h8000_0001, 32'h387F_F000, 32'hC780_0000};
    for (int s = 0; s < SLICES; s++)
      distance_pattern(300 + s, 9, s, barys[2 * s], barys[2 * s + 1]);
    wait_idle(500);

    traffic.spread          = 1;
    traffic.lane_percent    = 80;
    traffic.special_percent = 60;
    traffic.tie_percent     = 20;
    traffic.pool_target     = 3;
    traffic.script_min      = 6;
    traffic.script_max      = 14;
    traffic.box_percent     = 40;
    traffic.warp_min        = 2;
    traffic.warp_max        = 8;
    start_traffic();
    run_cycles(1000);
  endtask

  task automatic wait_record(int ray);
    int start;
    start = edge_count;
    while (model.top_active[ray] && edge_count - start < 400)
      cycle();
    if (model.top_active[ray])
      fail($sformatf("record of ray %0d not written", ray));
  endtask

  function automatic int reports_between(int warp, int first, int last);
    int count;
    count = 0;
    foreach (done_edges[warp][i])
      if (done_edges[warp][i] >= first && done_edges[warp][i] <= last)
        count++;
    return count;
  endfunction

  function automatic int first_report(int warp, int first);
    foreach (done_edges[warp][i])
      if (done_edges[warp][i] >= first)
        return done_edges[warp][i];
    return -1;
  endfunction

  task automatic wait_write(int port);
    int start;
    start = edge_count;
    while (!rbw_valid[port] && edge_count - start < 100)
      cycle();
    if (!rbw_valid[port])
      fail($sformatf("no write waits at port %0d", port));
  endtask

  // The write held at the port is taken at the next edge. The stalled mode lowers rbw_ready again
  // after it.
  task automatic take_write(int port, output int taken_edge);
    rbw_ready[port] = 1;
    cycle();
    taken_edge = edge_count;
    if (!rbw_taken[port])
      fail($sformatf("held write of port %0d not taken at edge %0d", port, taken_edge));
  endtask

  // The warp's only ray, launched last with field 0 alone. Its done is sent and its write is
  // held at port 0 until the caller takes it.
  task automatic hold_only_write(int ray, int warp, int lane);
    rbw_mode = 3;
    send_launch(ray, warp, lane, 64, 4'h1, 1);
    run_cycles(8);
    send_one(make_word(MSG_DONE, ray, 0, 0));
    wait_write(0);
  endtask

  // A launch driven before take_write (offset 0) is taken at the write's edge, and one driven
  // after it at the next edge.
  task automatic launch_at(int written, int offset);
    if (offset > 0)
      cycle();
    if (!launch_taken || edge_count != written + offset)
      fail($sformatf("launch not taken at edge %0d", written + offset));
    launch_valid = 0;
  endtask

  // Ray 600 is active in warp 63 when warp 20 takes its last write at edge W. A second last
  // launch for warp 20 on ray 600, at W + offset, is refused and changes nothing.
  task automatic second_last_launch(int offset);
    int written;
    int first;

    send_launch(600, 63, 1, 0, 4'h1, 1);
    hold_only_write(601, 20, 2);
    if (offset == 0)
      drive_launch(600, 20, 5, 0, 4'h1, 1);
    take_write(0, written);
    if (offset > 0)
      drive_launch(600, 20, 5, 0, 4'h1, 1);
    launch_at(written, offset);
    rbw_mode = 0;
    run_cycles(40);
    first = first_report(20, written + 1);
    if (reports_between(20, written + 1, edge_count) != 1 || first < written + 2 ||
        first > written + REPORT_TIME + LAUNCH_REACH)
      fail($sformatf("second last launch at W+%0d: warp 20 reported %0d times from edge %0d, last write at W = %0d",
                     offset, reports_between(20, written + 1, edge_count), first, written));

    send_one(make_word(MSG_DONE, 600, 0, 0));
    wait_idle(200);
    if (reports_between(63, written + 1, edge_count) != 1)
      fail($sformatf("warp 63 reported %0d times after its ray was refused", reports_between(63, written + 1, edge_count)));
  endtask

  // Warp 22 takes its last write at edge W, and free ray 603 is launched for it at W + offset.
  // The warp waits for ray 603's write, held until about 50 cycles later, and is then reported once.
  task automatic launch_before_report(int offset);
    int written;
    int later;
    int first;

    hold_only_write(602, 22, 3);
    if (offset == 0)
      drive_launch(603, 22, 4, 0, 4'h1, 0);
    take_write(0, written);
    if (offset > 0)
      drive_launch(603, 22, 4, 0, 4'h1, 0);
    launch_at(written, offset);
    run_cycles(8);
    send_one(make_word(MSG_DONE, 603, 0, 0));
    wait_write(0);
    while (edge_count < written + 49)
      cycle();
    take_write(0, later);
    rbw_mode = 0;
    run_cycles(30);
    first = first_report(22, written + 1);
    if (reports_between(22, written + 1, later) != 0 || reports_between(22, later + 1, edge_count) != 1 ||
        first < later + 2 || first > later + REPORT_TIME)
      fail($sformatf("launch at W+%0d: warp 22 reported %0d times up to the new ray's write at edge %0d and %0d times after it, first at %0d, W = %0d",
                     offset, reports_between(22, written + 1, later), later, reports_between(22, later + 1, edge_count),
                     first, written));
    wait_idle(200);
  endtask

  // Warp 40 takes its last write at edge W, and at W a last launch for warp 3, whose count is
  // zero, is refused on active ray 604. Both complete at W, so warp 3 is reported first and
  // warp 40 in the next cycle.
  task automatic two_completions();
    int written;
    int low;
    int high;

    send_launch(604, 62, 6, 0, 4'h1, 1);
    hold_only_write(605, 40, 7);
    if (model.warp_count[3] != 0)
      fail("bench: warp 3 has rays in flight");
    drive_launch(604, 3, 8, 0, 4'h1, 1);
    take_write(0, written);
    launch_at(written, 0);
    rbw_mode = 0;
    run_cycles(40);
    low  = first_report(3, written + 1);
    high = first_report(40, written + 1);
    if (reports_between(3, written + 1, edge_count) != 1 || reports_between(40, written + 1, edge_count) != 1 ||
        low < written + 2 || low > written + REPORT_TIME + LAUNCH_REACH || high != low + 1)
      fail($sformatf("completions at W = %0d: warp 3 reported %0d times, first at %0d, warp 40 %0d times, first at %0d",
                     written, reports_between(3, written + 1, edge_count), low,
                     reports_between(40, written + 1, edge_count), high));

    send_one(make_word(MSG_DONE, 604, 0, 0));
    wait_idle(200);
  endtask

  // Warp 24 takes its last write (ray 609) at edge W while slice 2 has a record in the writer's
  // hold register (ray 610, two fields) and one behind it (ray 614). The second write, at W+1,
  // frees the hold register for a read of bank 2, which launch 618 for bank 2 may meet in the
  // launch buffer. Ray 607 is launched for warp 24 one edge after launch 618, at W + offset. Unless
  // the report rises at that edge or earlier, the warp waits for the new ray's record. Returns
  // whether launch_ready fell after ray 607 was taken.
  task automatic launch_behind_bank_read(int offset, output bit buffer_full);
    int written;
    int taken;
    int later;
    int first;
    bit counted;

    rbw_mode = 3;
    send_launch(609, 24, 2, 0, 4'h1, 1);
    send_launch(610, 51, 3, 0, 4'h3, 1);
    send_launch(614, 52, 4, 0, 4'h1, 1);
    run_cycles(8);
    send_one(make_word(MSG_DONE, 609, 0, 0));
    wait_write(0);
    send_one(make_word(MSG_DONE, 610, 0, 0));
    send_one(make_word(MSG_DONE, 614, 0, 0));
    run_cycles(20);

    rbw_ready = 2'b01;
    if (offset == 1)
      drive_launch(618, 53, 5, 0, 4'h1, 1);
    cycle();
    written = edge_count;
    if (!rbw_taken[0])
      fail($sformatf("held write of port 0 not taken at edge %0d", written));
    buffer_full = 0;
    for (int step = 1; step <= offset; step++) begin
      if (step == 1)
        rbw_ready = 2'b01;
      launch_valid = 0;
      if (step == offset - 1)
        drive_launch(618, 53, 5, 0, 4'h1, 1);
      if (step == offset)
        drive_launch(607, 24, 6, 0, 4'h1, 0);
      cycle();
      if (step >= offset - 1 && !launch_taken)
        fail($sformatf("bench: launch not taken at edge %0d", edge_count));
    end
    launch_valid = 0;
    taken        = edge_count;
    buffer_full  = !launch_ready;
    rbw_mode     = 0;
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 618, 0, 0), make_word(MSG_DONE, 607, 0, 0), '0, '0);
    wait_record(607);
    later = edge_count;
    run_cycles(30);
    first   = first_report(24, written + 1);
    counted = first < 0 || first > taken + 1;
    if (reports_between(24, written + 1, edge_count) != 1 || first < written + 2 ||
        (counted && (first <= later || first > later + REPORT_TIME)))
      fail($sformatf("launch behind a bank read at W+%0d: warp 24 reported %0d times up to the new ray's write at edge %0d and %0d times after it, first at %0d, W = %0d",
                     offset, reports_between(24, written + 1, later), later, reports_between(24, later + 1, edge_count),
                     first, written));
    wait_idle(200);
  endtask

  // Each warp in turn has one ray, and no launch follows it before the warp's report, so the
  // launch path still holds that warp's number while the report is due.
  task automatic every_warp_alone();
    int written;

    for (int warp = 0; warp < WARPS; warp++) begin
      send_launch(900, warp, warp % 32, warp, 4'h1, 1);
      run_cycles(8);
      send_one(make_word(MSG_DONE, 900, 0, 0));
      wait_record(900);
      written = edge_count;
      while (reports_between(warp, written + 1, edge_count) == 0 && edge_count < written + REPORT_TIME)
        cycle();
      run_cycles(2);
      if (reports_between(warp, written + 1, edge_count) != 1)
        fail($sformatf("warp %0d alone reported %0d times within %0d cycles of its write at edge %0d",
                       warp, reports_between(warp, written + 1, edge_count), REPORT_TIME, written));
    end
  endtask

  // Warps 12 (port 0) and 41 (port 1) take their last writes at edge W, and a refused launch for
  // warp 12 at W+1 may hold its report back, so warp 41 can go first. Each is reported once.
  task automatic lower_warp_held();
    int written;
    int low;
    int high;

    rbw_mode = 3;
    send_launch(620, 59, 9, 0, 4'h1, 1);
    send_launch(621, 12, 10, 0, 4'h1, 1);
    send_launch(622, 41, 20, 0, 4'h1, 1);
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 621, 0, 0), make_word(MSG_DONE, 622, 0, 0), '0, '0);
    wait_write(0);
    wait_write(1);
    rbw_ready = 2'b11;
    cycle();
    written = edge_count;
    if (rbw_taken != 2'b11)
      fail($sformatf("held writes not taken together at edge %0d", written));
    drive_launch(620, 12, 11, 0, 4'h1, 0);
    launch_at(written, 1);
    rbw_mode = 0;
    run_cycles(40);
    low  = first_report(12, written + 1);
    high = first_report(41, written + 1);
    if (reports_between(12, written + 1, edge_count) != 1 || reports_between(41, written + 1, edge_count) != 1 ||
        low < written + 2 || low > written + REPORT_TIME + LAUNCH_REACH + 1 ||
        high < written + 2 || high > written + REPORT_TIME + 1)
      fail($sformatf("completions at W = %0d: warp 12 reported %0d times, first at %0d, warp 41 %0d times, first at %0d",
                     written, reports_between(12, written + 1, edge_count), low,
                     reports_between(41, written + 1, edge_count), high));
    send_one(make_word(MSG_DONE, 620, 0, 0));
    wait_idle(200);
  endtask

  task automatic test_launch();
    bit buffer_full;
    int buffer_uses;

    // a launch to an active ray does not move it to the new warp
    send_launch(5, 1, 3, 10, 4'hF, 0);
    run_cycles(8);
    send_one(make_word(MSG_TRI, 5, 32'h4000_0000, hit_body(random.word(), random.word(), 50)));
    send_launch(5, 2, 7, 50, 4'hF, 0);
    send_launch(9, 2, 8, 60, 4'hF, 1);
    send_launch(13, 1, 4, 70, 4'h3, 1);
    run_cycles(8);
    send_words(4'b0111,
               make_word(MSG_TRI, 9, 32'h4100_0000, hit_body(random.word(), random.word(), 51)),
               make_word(MSG_TRI, 13, 32'h4200_0000, hit_body(random.word(), random.word(), 52)),
               make_word(MSG_DONE, 5, 0, 0), '0);
    send_words(4'b0011, make_word(MSG_DONE, 9, 0, 0), make_word(MSG_DONE, 13, 0, 0), '0, '0);
    wait_idle(200);
    if (done_edge[1] < 0 || done_edge[2] < 0)
      fail("warps 1 and 2 were not both reported");

    // a refused last launch closes its warp
    send_launch(16, 3, 0, 0, 4'hF, 0);
    send_launch(17, 3, 17, 4, 4'hF, 0);
    send_launch(16, 3, 1, 8, 4'hF, 1);
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 16, 0, 0), make_word(MSG_DONE, 17, 0, 0), '0, '0);
    wait_idle(200);
    if (done_edge[3] < 0)
      fail("warp 3 was not reported after a refused last launch");

    // a refused last launch for a warp whose count is already zero completes it at once
    send_launch(20, 5, 1, 0, 4'h1, 0);
    send_launch(21, 4, 2, 0, 4'h1, 0);
    run_cycles(8);
    send_one(make_word(MSG_DONE, 21, 0, 0));
    wait_record(21);
    run_cycles(3);
    send_launch(20, 4, 9, 0, 4'hF, 1);
    run_cycles(20);
    if (done_edge[4] < 0)
      fail("warp 4 was not reported in the refusal cycle");
    send_launch(24, 5, 6, 0, 4'h1, 1);
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 20, 0, 0), make_word(MSG_DONE, 24, 0, 0), '0, '0);
    wait_idle(200);

    // two warps finish in one cycle, one on each port
    rbw_mode = 2;
    send_launch(32, 6, 3, 30, 4'h3, 1);
    send_launch(33, 7, 20, 40, 4'h3, 1);
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 32, 0, 0), make_word(MSG_DONE, 33, 0, 0), '0, '0);
    wait_idle(200);
    if (done_edge[6] < 0 || done_edge[7] != done_edge[6] + 1)
      fail($sformatf("warps 6 and 7 reported at edges %0d and %0d, expected successive cycles",
                     done_edge[6], done_edge[7]));

    // one warp finishes on both ports in one cycle
    send_launch(36, 8, 5, 80, 4'h5, 0);
    send_launch(37, 8, 25, 90, 4'h9, 1);
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 36, 0, 0), make_word(MSG_DONE, 37, 0, 0), '0, '0);
    wait_idle(200);
    if (done_edge[8] < 0)
      fail("warp 8 was not reported");
    rbw_mode = 0;

    // a record with no field writes nothing and still completes its warp
    send_launch(40, 9, 9, 0, 4'h0, 1);
    run_cycles(8);
    send_one(make_word(MSG_TRI, 40, 32'h4000_0000, hit_body(random.word(), random.word(), 60)));
    send_one(make_word(MSG_DONE, 40, 0, 0));
    wait_idle(200);
    if (done_edge[9] < 0)
      fail("warp 9 with a zero-field record was not reported");

    // launch in the cycle after the last write of the ray's record
    send_launch(44, 10, 11, 0, 4'h1, 0);
    send_launch(40, 11, 0, 0, 4'h3, 1);
    run_cycles(8);
    send_one(make_word(MSG_TRI, 44, 32'h4000_0000, hit_body(random.word(), random.word(), 61)));
    send_one(make_word(MSG_DONE, 44, 0, 0));
    while (model.top_active[44])
      cycle();
    send_launch(44, 10, 12, 100, 4'h3, 1);
    run_cycles(8);
    send_words(4'b0011, make_word(MSG_DONE, 44, 0, 0), make_word(MSG_DONE, 40, 0, 0), '0, '0);
    wait_idle(200);

    // launches that meet a warp's last write
    second_last_launch(0);
    second_last_launch(1);
    launch_before_report(1);
    launch_before_report(0);
    two_completions();
    buffer_uses = 0;
    for (int offset = 1; offset <= 3; offset++) begin
      launch_behind_bank_read(offset, buffer_full);
      buffer_uses += buffer_full;
    end
    if (buffer_uses == 0)
      fail("bench: no launch for a completed warp waited in the launch buffer");
    lower_warp_held();
    every_warp_alone();

    // refused launches in traffic
    traffic.refuse_percent     = 25;
    traffic.late_percent       = 15;
    traffic.spread             = 1;
    traffic.lane_percent       = 60;
    traffic.pool_target        = 4;
    traffic.script_min         = 2;
    traffic.script_max         = 8;
    traffic.warp_min           = 1;
    traffic.warp_max           = 6;
    traffic.all_fields         = 0;
    traffic.zero_field_percent = 10;
    rbw_mode                   = 1;
    rbw_percent                = 60;
    start_traffic();
    run_cycles(800);
  endtask

  // Changes a reset pin after an edge that is, or is not, followed by an axi_clk edge.
  task automatic align_phase(bit before_axi_edge);
    while ((axi_clk == 0) != before_axi_edge)
      cycle();
  endtask

  // AW, W and AR wait at the port through the reset and must be taken by the edge given.
  task automatic check_first_access(int released, int last_edge);
    while (edge_count < last_edge)
      cycle();
    if (aw_edge <= released || aw_edge > last_edge || w_edge <= released || w_edge > last_edge ||
        ar_edge <= released || ar_edge > last_edge)
      fail($sformatf("AXI access after the release at edge %0d taken at edges %0d %0d %0d, expected by %0d",
                     released, aw_edge, w_edge, ar_edge, last_edge));
    axi_wait();
  endtask

  task automatic core_reset(bit fall_phase, bit rise_phase);
    int                entries;
    int                start;
    int                last_edge;
    logic [WORD_W-1:0] words [4];

    // a read in flight must still be answered
    axi_read(ADDR_ID);
    while (!(read_busy && !ar_pending))
      cycle();
    entries = reset_entries;
    align_phase(fall_phase);
    core_rst_n = 0;
    start = edge_count;
    while (reset_entries == entries && edge_count - start < 10)
      cycle();
    if (reset_entries == entries)
      fail("core reset was not seen");

    // every port waits through the reset
    traffic_on = 0;
    for (int l = 0; l < LANES; l++)
      words[l] = make_word(l == 1 ? MSG_TRI : MSG_BOX, 4 * random.below(SLOTS) + l, random.word(), tag_body(l));
    trv_valid     = 4'b1111;
    trv_data      = {words[3], words[2], words[1], words[0]};
    launch_valid  = 1;
    launch_ray    = 10'd2;
    launch_warp   = 6'd63;
    launch_lane   = 5'd0;
    launch_reg    = 8'd0;
    launch_fields = 4'hF;
    launch_last   = 0;
    run_cycles(6);
    if (!axi_idle())
      fail("AXI read taken before the core reset was not answered");
    axi_write(ADDR_CTRL, 32'h1, 4'h1);
    axi_read(ADDR_CTRL);
    run_cycles(4);

    align_phase(rise_phase);
    core_rst_n = 1;
    start = edge_count;
    while (release_edge <= start && edge_count - start < 10)
      cycle();
    cycle();
    if (lanes_taken != 4'b1111 || !launch_taken)
      fail($sformatf("first cycle after core reset: lanes taken %b, launch taken %b", lanes_taken, launch_taken));
    trv_valid    = 0;
    launch_valid = 0;
    last_edge    = last_edge_axi ? release_edge + 3 : release_edge + 2;
    check_first_access(release_edge, last_edge);
    run_cycles(8);
    send_one(make_word(MSG_DONE, 2, 0, 0));
    wait_idle(300);
    start_traffic();
  endtask

  task automatic axi_reset(bit fall_phase, bit rise_phase);
    int entries;
    int start;

    // reads of ID are in flight when the reset comes
    entries = axi_reset_entries;
    repeat (4)
      axi_read(ADDR_ID);
    run_cycles(3);
    align_phase(fall_phase);
    axi_rst_n = 0;
    start = edge_count;
    while (axi_reset_entries == entries && edge_count - start < 10)
      cycle();
    if (axi_reset_entries == entries)
      fail("AXI reset was not seen");
    read_ops.delete();
    write_ops.delete();
    axi_write(ADDR_STATUS, 32'h0, 4'hF);
    axi_read(ADDR_CTRL);
    run_cycles(8);

    align_phase(rise_phase);
    axi_rst_n = 1;
    start = edge_count;
    while (axi_release_edge <= start && edge_count - start < 10)
      cycle();
    check_first_access(axi_release_edge, axi_release_edge + 2);
  endtask

  // A read accepted at the edge at which the core domain enters reset (E), or one axi_clk cycle
  // before it, returns OKAY and the register's value. core_rst_n falls just before an axi_clk edge,
  // so E is the third axi_clk edge after it, and the read waits one axi_clk cycle to reach it.
  task automatic read_at_reset_entry(logic [11:0] address, logic [31:0] expected, bit early);
    int entries;
    int start;

    axi_wait();
    entries = reset_entries;
    align_phase(1);
    axi_read(address, early ? 0 : 1);
    core_rst_n = 0;
    start = edge_count;
    while (reset_entries == entries && edge_count - start < 10)
      cycle();
    if (reset_entries == entries)
      fail("core reset was not seen");
    axi_wait();
    if (ar_edge != reset_entry_edge - (early ? 2 : 0) || read_resp != 2'b00 || read_data != expected)
      fail($sformatf("read of %03h accepted at edge %0d, core reset entered at edge %0d: response %0d data %08h, expected OKAY and %08h",
                     address, ar_edge, reset_entry_edge, read_resp, read_data, expected));

    core_rst_n = 1;
    start = edge_count;
    while (release_edge <= start && edge_count - start < 10)
      cycle();
    run_cycles(4);
  endtask

  task automatic test_resets();
    read_at_reset_entry(ADDR_ID, ID_VALUE, 0);
    read_at_reset_entry(ADDR_CTRL, 32'h1, 0);
    read_at_reset_entry(ADDR_ID, ID_VALUE, 1);
    read_at_reset_entry(ADDR_CTRL, 32'h1, 1);

    rbw_mode             = 1;
    traffic.spread       = 1;
    traffic.lane_percent = 70;
    traffic.box_percent  = 40;
    traffic.pool_target  = 6;
    traffic.script_min   = 4;
    traffic.script_max   = 16;
    traffic.warp_min     = 2;
    traffic.warp_max     = 10;
    traffic.all_fields   = 0;
    rbw_percent          = 80;
    start_traffic();

    run_cycles(300);
    core_reset(0, 1);
    run_cycles(300);

    // pruning off across an AXI reset
    axi_write(ADDR_CTRL, 32'h0, 4'h1);
    axi_wait();
    run_cycles(100);
    axi_reset(0, 0);
    if (read_data != 0)
      fail("CTRL changed across an AXI reset");
    run_cycles(300);

    core_reset(1, 0);
    axi_read(ADDR_CTRL);
    axi_wait();
    run_cycles(300);
    axi_reset(1, 1);
    run_cycles(300);
  endtask

  // One BIST pass with the faults that are set; mask is the failing-macro mask they must give.
  task automatic run_bist(logic [15:0] mask, int earliest_fail);
    int start;
    int length;

    bist_mask          = mask;
    bist_fail_earliest = earliest_fail;
    mbist_done_seen    = 0;
    mbist_fail_seen    = 0;
    model.status_value = 0;
    axi_read(ADDR_STATUS);
    axi_wait();

    // nothing is taken while BIST runs
    mbist_en          = 1;
    mbist_change_edge = edge_count;
    run_cycles(6);
    trv_valid            = 4'b0001;
    trv_data[WORD_W-1:0] = make_word(MSG_BOX, 1000, 0, tag_body(9));
    launch_valid         = 1;
    launch_ray           = 10'd1023;
    launch_warp          = 6'd63;
    launch_lane          = 5'd0;
    launch_reg           = 8'd0;
    launch_fields        = 4'hF;
    launch_last          = 0;
    start = edge_count;
    while (!mbist_done_seen && edge_count - start < 4000)
      cycle();
    trv_valid    = 0;
    launch_valid = 0;
    if (!mbist_done_seen) begin
      fail("mbist_done did not rise");
      return;
    end

    // Every run takes as long as the first, which must cover the 10 accesses a word of March C-.
    length = mbist_done_edge - mbist_change_edge;
    $display("INFO BIST with mask %04h done %0d edges after mbist_en", mask, length);
    if (bist_length < 0) begin
      bist_length = length;
      if (length < 10 * 256)
        fail($sformatf("BIST done after %0d edges, shorter than March C- on 256 words", length));
    end else if (length != bist_length) begin
      fail($sformatf("BIST done after %0d edges, the first run took %0d", length, bist_length));
    end

    run_cycles(4);
    model.status_value = {mask, 14'd0, mask != 0, 1'b1};
    axi_read(ADDR_STATUS);
    axi_wait();
    mbist_en          = 0;
    mbist_change_edge = edge_count;
    run_cycles(10);
    model.status_value = 0;
    axi_read(ADDR_STATUS);
    axi_wait();
  endtask

  // Every slot gets a first hit, and long after it a farther hit, a box to prune and a box to keep.
  // Its partner slot (slot bit 6 flipped) gets no hit, and instance messages right behind the hit,
  // so a hit flag written to the wrong slot shows in a record or an answer.
  task automatic slot_sweep(bit hits_high);
    int   records_before;
    int   reports_before;
    int   hit_ray;
    int   quiet_ray;
    int   start;
    bit   busy;
    logic [3:0] fields;

    records_before = model.records_seen;
    reports_before = model.reports_seen;
    for (int ray = 0; ray < RAYS; ray++) begin
      fields = (((ray / SLICES) % 128 >= 64) == hits_high) ? 4'hF : 4'h9;
      send_launch(ray, ray / 32, ray % 32, random.below(256), fields, ray % 32 == 31);
    end
    run_cycles(8);

    for (int s = 0; s < SLICES; s++) begin
      lane_stream[s].delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((slot % 128 >= 64) != hits_high)
          continue;
        hit_ray   = SLICES * slot + s;
        quiet_ray = SLICES * (slot ^ 64) + s;
        lane_stream[s].push_back(make_word(MSG_BOX, hit_ray, FP32_FOUR, tag_body(1)));
        lane_stream[s].push_back(make_word(MSG_TRI, hit_ray, FP32_FIVE, hit_body(random.word(), random.word(), slot)));
        repeat (3)
          lane_stream[s].push_back(make_word(MSG_INST, quiet_ray, random.word(), {64'h0, random.word()}));
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((slot % 128 >= 64) != hits_high)
          continue;
        hit_ray   = SLICES * slot + s;
        quiet_ray = SLICES * (slot ^ 64) + s;
        lane_stream[s].push_back(make_word(MSG_TRI, hit_ray, FP32_SEVEN, hit_body(random.word(), random.word(), 0)));
        lane_stream[s].push_back(make_word(MSG_BOX, hit_ray, FP32_SIX, tag_body(2)));
        lane_stream[s].push_back(make_word(MSG_BOX, hit_ray, FP32_FOUR, tag_body(3)));
        lane_stream[s].push_back(make_word(MSG_BOX, quiet_ray, FP32_FOUR, tag_body(4)));
        lane_stream[s].push_back(make_word(MSG_DONE, hit_ray, 0, 0));
        lane_stream[s].push_back(make_word(MSG_DONE, quiet_ray, 0, 0));
      end
    end

    // lane l carries the words of slice l
    start = edge_count;
    do begin
      busy = 0;
      for (int l = 0; l < LANES; l++) begin
        trv_valid[l] = lane_stream[l].size() > 0;
        if (trv_valid[l]) begin
          trv_data[WORD_W*l +: WORD_W] = lane_stream[l][0];
          busy = 1;
        end
      end
      if (busy)
        cycle();
      for (int l = 0; l < LANES; l++)
        if (lanes_taken[l])
          void'(lane_stream[l].pop_front());
    end while (busy && edge_count - start < 20000);
    trv_valid = 0;
    wait_idle(6000);
    if (model.records_seen - records_before != RAYS || model.reports_seen - reports_before != RAYS / 32)
      fail($sformatf("slot sweep: %0d records and %0d warp reports, expected %0d and %0d",
                     model.records_seen - records_before, model.reports_seen - reports_before, RAYS, RAYS / 32));
  endtask

  // A core reset while BIST runs, with mbist_en falling during the reset. Once the reset ends,
  // every port accepts in every cycle: no BIST request from before the reset may reach the
  // readies.
  task automatic reset_during_bist();
    int entries;
    int start;

    bist_mask          = 0;
    bist_fail_earliest = 0;
    mbist_done_seen    = 0;
    mbist_fail_seen    = 0;
    mbist_en           = 1;
    mbist_change_edge  = edge_count;
    run_cycles(40);
    if (trv_ready != 0 || launch_ready)
      fail("trv_ready or launch_ready high 40 edges into BIST");

    entries = reset_entries;
    align_phase(1);
    core_rst_n = 0;
    start = edge_count;
    while (reset_entries == entries && edge_count - start < 10)
      cycle();
    if (reset_entries == entries)
      fail("core reset during BIST was not seen");
    mbist_en          = 0;
    mbist_change_edge = edge_count;
    run_cycles(8);

    align_phase(1);
    core_rst_n = 1;
    start = edge_count;
    while (release_edge <= start && edge_count - start < 10)
      cycle();
    if (release_edge <= start)
      fail("release of the core reset during BIST was not seen");
    for (int i = 0; i < 16; i++) begin
      if (trv_ready != 4'b1111 || !launch_ready || mbist_done || mbist_fail)
        fail($sformatf("edge %0d after the release of a reset during BIST, with mbist_en low: trv_ready %b launch_ready %b mbist_done %b mbist_fail %b",
                       edge_count - release_edge, trv_ready, launch_ready, mbist_done, mbist_fail));
      cycle();
    end
  endtask

  task automatic test_bist();
    logic [63:0]  regfile_bit;
    logic [127:0] ram128_bit;

    run_bist(16'h0000, 0);

    // A closest-array cell that cannot hold a 1 is seen only by the r1 elements,
    // which start after 3 x 128 accesses of the 128-word engine.
    regfile_bit                   = 64'h1 << 40;
    hrm_fault_pkg::regfile_address = 77;
    hrm_fault_pkg::regfile_zero    = regfile_bit;
    run_bist(16'h0249, 3 * 128);
    hrm_fault_pkg::clear_faults();

    // a stuck-at-0 bit in every instance array and destination bank
    hrm_fault_pkg::ram32_zero = 32'h0000_0020;
    run_bist(16'hF492, 3 * 256);
    hrm_fault_pkg::clear_faults();

    // a stuck-at-1 payload cell, seen from the first r0 element on
    ram128_bit                    = 128'h1 << 100;
    hrm_fault_pkg::ram128_address = 200;
    hrm_fault_pkg::ram128_one     = ram128_bit;
    run_bist(16'h0924, 256);
    hrm_fault_pkg::clear_faults();

    run_bist(16'h0000, 0);
    reset_during_bist();

    slot_sweep(1);
    slot_sweep(0);
  endtask

  // A word of unknown type to each slice and a refused launch in every cycle, until the
  // unknown-type counters and LAUNCH_REFUSED have seen more than 0xFFFF events.
  task automatic saturate_counters();
    logic [WORD_W-1:0] words [LANES];
    int                taken;

    send_launch(800, 60, 0, 0, 4'h1, 0);
    run_cycles(2);
    for (int l = 0; l < LANES; l++)
      words[l] = make_word(3'(4 + l), SLICES * (101 + l) + l, 0, 0);
    trv_data  = {words[3], words[2], words[1], words[0]};
    trv_valid = 4'b1111;
    drive_launch(800, 61, 1, 0, 4'h1, 0);
    taken = 0;
    while (taken <= 16'hFFFF) begin
      cycle();
      if (lanes_taken == 4'b1111 && launch_taken)
        taken++;
    end
    trv_valid    = 0;
    launch_valid = 0;
    wait_idle(300);
    run_cycles(COUNT_SLACK + 2);

    axi_read(ADDR_REFUSED);
    axi_wait();
    if (read_data != 32'h0000_FFFF)
      fail($sformatf("LAUNCH_REFUSED reads %08h after more than 0xFFFF refusals", read_data));
    for (int s = 0; s < SLICES; s++) begin
      axi_read(ADDR_SLICE_ERR + 12'(4 * s));
      axi_wait();
      if (read_data != 32'hFFFF_0000)
        fail($sformatf("SLICE_ERR%0d reads %08h after more than 0xFFFF words of unknown type", s, read_data));
    end

    send_one(make_word(MSG_DONE, 800, 0, 0));
    wait_idle(300);
    axi_write(ADDR_REFUSED, 32'h0, 4'hF);
    for (int s = 0; s < SLICES; s++)
      axi_write(ADDR_SLICE_ERR + 12'(4 * s), 32'h0, 4'hF);
    axi_wait();
    read_counters();
  endtask

  task automatic test_axi();
    int start;
    int refused_after;

    // reset values and identification
    axi_read(ADDR_ID);
    axi_read(ADDR_CTRL);
    axi_read(ADDR_STATUS);
    read_counters();
    if (read_data != 1)
      fail("CTRL does not read 1 after reset");

    // read after write, strobes and unused bits
    axi_write(ADDR_CTRL, 32'h0, 4'h1, 2, 0);
    axi_wait();
    axi_read(ADDR_CTRL);
    axi_wait();
    if (read_data != 0)
      fail("CTRL does not read back 0");
    axi_write(ADDR_CTRL, 32'h1, 4'h0, 0, 3);
    axi_wait();
    axi_read(ADDR_CTRL);
    axi_wait();
    if (read_data != 0)
      fail("CTRL write without strobes changed it");

    // prune_en off: every box is answered 0
    traffic.spread       = 1;
    traffic.lane_percent = 80;
    traffic.box_percent  = 60;
    traffic.pool_target  = 4;
    traffic.script_min   = 6;
    traffic.script_max   = 20;
    traffic.warp_min     = 2;
    traffic.warp_max     = 8;
    start_traffic();
    run_cycles(300);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF);
    axi_wait();
    axi_read(ADDR_CTRL);
    run_cycles(300);
    axi_wait();
    if (read_data != 1)
      fail("CTRL does not read 1 after writing all ones");
    stop_traffic();
    wait_idle(500);

    // undefined addresses and read-only registers
    axi_read(12'h020);
    axi_read(12'h0FC);
    axi_read(12'hFFC);
    axi_write(12'h020, 32'h0, 4'hF);
    axi_write(12'h804, 32'h0, 4'hF);
    axi_write(ADDR_ID, 32'h0, 4'hF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    axi_wait();
    axi_read(ADDR_ID);
    axi_read(ADDR_STATUS);
    axi_read(ADDR_CTRL);
    axi_wait();

    // counters count and clear
    send_launch(500, 30, 0, 0, 4'hF, 0);
    repeat (5)
      send_launch(500, 31, 1, 0, 4'hF, 0);
    send_words(4'b1111, make_word(MSG_TRI, 501, 32'h3F80_0000, 0), make_word(MSG_BOX, 505, 32'h3F80_0000, 0),
               make_word(4, 502, 0, 0), make_word(7, 502, 0, 0));
    send_words(4'b0011, make_word(MSG_INST, 509, 0, 0), make_word(MSG_DONE, 513, 0, 0), '0, '0);
    run_cycles(20);
    read_counters();
    axi_write(ADDR_REFUSED, 32'h0, 4'h1);
    axi_write(ADDR_SLICE_ERR + 12'd4, 32'h0, 4'h0);
    axi_wait();
    axi_read(ADDR_REFUSED);
    axi_read(ADDR_SLICE_ERR + 12'd4);
    axi_wait();
    axi_write(ADDR_SLICE_ERR + 12'd4, 32'h0, 4'h8);
    axi_write(ADDR_SLICE_ERR + 12'd8, 32'h0, 4'h2);
    axi_wait();
    read_counters();

    // a refused launch in every cycle while the counter is cleared
    launch_valid  = 1;
    launch_ray    = 10'd500;
    launch_warp   = 6'd31;
    launch_lane   = 5'd2;
    launch_fields = 4'hF;
    launch_last   = 0;
    run_cycles(6);
    axi_write(ADDR_REFUSED, 32'h0, 4'hF);
    start = writes_done;
    while (writes_done == start)
      cycle();
    refused_after = 0;
    repeat (3) begin
      cycle();
      refused_after += launch_taken;
    end
    launch_valid = 0;
    run_cycles(COUNT_SLACK + 2);
    axi_read(ADDR_REFUSED);
    axi_wait();
    if (read_data[15:0] < refused_after)
      fail($sformatf("LAUNCH_REFUSED reads %0d after %0d refusals behind the clear", read_data[15:0], refused_after));
    send_one(make_word(MSG_DONE, 500, 0, 0));
    wait_idle(300);

    // counters saturate
    saturate_counters();
  endtask

  // Four boxes for one slice, then a core reset of a single edge while they are issued.
  // No answer may follow the reset.
  task automatic reset_behind_boxes(int slice, int delay);
    logic [WORD_W-1:0] words [4];
    for (int l = 0; l < LANES; l++)
      words[l] = make_word(MSG_BOX, SLICES * random.below(SLOTS) + slice, random.word(), tag_body(l));
    send_words(4'b1111, words[0], words[1], words[2], words[3]);
    run_cycles(delay);
    core_rst_n = 0;
    cycle();
    core_rst_n = 1;
    run_cycles(12);
  endtask

  task automatic test_shift();
    rbw_mode            = 0;
    traffic.spread      = 1;
    traffic.pool_target = 4;
    traffic.warp_min    = 2;
    traffic.warp_max    = 8;
    traffic.all_fields  = 0;
    start_traffic();
    run_cycles(200);
    stop_traffic();
    wait_idle(500);

    // shift with the four staggered clocks
    test_mode  = 1;
    scan_en    = 1;
    core_armed = 0;
    axi_armed  = 0;
    model_on   = 0;
    run_cycles(2);
    shift_start_ns = $realtime;
    scan_running = 1;
    while (shift_cycles < 400)
      cycle();
    scan_running = 0;
    $display("FIGURE shift_start_ns %0d", int'(shift_start_ns));
    $display("FIGURE shift_end_ns %0d", int'($realtime));
    run_cycles(2);
    scan_en = 0;

    // Capture clocking in test mode, where the reset pins act at the next edge.
    // The AXI front end also runs on scan_clk0 here, so it stays idle.
    core_rst_n   = 0;
    axi_rst_n    = 0;
    run_cycles(2);
    scan_capture = 1;
    run_cycles(10);
    core_rst_n = 1;
    axi_rst_n  = 1;
    run_cycles(3);
    capture_start = 1;
    cycle();
    for (int s = 0; s < SLICES; s++)
      hit_pattern(400 + s, 12, 4 * s + 2, 4'hF);
    wait_idle(500);
    rbw_mode = 1;
    start_traffic();
    run_cycles(300);
    stop_traffic();
    wait_idle(500);
    rbw_mode = 0;
    for (int s = 0; s < SLICES; s++)
      for (int delay = 0; delay < 4; delay++)
        reset_behind_boxes(s, delay);
    for (int s = 0; s < SLICES; s++)
      hit_pattern(500 + s, 13, 4 * s + 3, 4'h7);
    wait_idle(500);
    capture_on   = 0;
    scan_capture = 0;
    run_cycles(4);
    test_mode = 0;

    // back to functional mode through a full reset
    power_on_reset();
    axi_read(ADDR_ID);
    axi_read(ADDR_CTRL);
    start_traffic();
    run_cycles(300);
  endtask

  // MAIN

  initial begin
    trv_valid     = 0;
    trv_data      = 0;
    rbw_ready     = 0;
    launch_valid  = 0;
    launch_ray    = 0;
    launch_warp   = 0;
    launch_lane   = 0;
    launch_reg    = 0;
    launch_fields = 0;
    launch_last   = 0;
    s_axi_awaddr  = 0;
    s_axi_awprot  = 0;
    s_axi_awvalid = 0;
    s_axi_wdata   = 0;
    s_axi_wstrb   = 0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 0;
    s_axi_araddr  = 0;
    s_axi_arprot  = 0;
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
    core_rst_n    = 0;
    axi_rst_n     = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = 0;
    mbist_en      = 0;

    edge_count        = 0;
    core_pin_last     = 1;
    core_pin_middle   = 1;
    core_pin_before   = 1;
    axi_pin_last      = 1;
    axi_pin_middle    = 1;
    axi_pin_before    = 1;
    core_armed        = 0;
    axi_armed         = 0;
    model_on          = 0;
    release_edge      = -1;
    axi_release_edge  = -1;
    reset_entries     = 0;
    axi_reset_entries = 0;
    mbist_change_edge = -100;
    mbist_done_seen   = 0;
    mbist_done_edge   = -1;
    mbist_fail_seen   = 0;
    bist_mask         = 0;
    bist_fail_earliest = 0;
    bist_length       = -1;
    capture_start     = 0;
    capture_on        = 0;
    scan_capture      = 0;
    launch_stall      = 0;
    writer_idle       = 100;
    traffic_on        = 0;
    rbw_mode          = 0;
    rbw_percent       = 100;
    lanes_taken       = 0;
    launch_taken      = 0;
    rbw_taken         = 0;
    last_edge_axi     = 0;
    scan_running      = 0;
    shift_cycles      = 0;
    write_busy        = 0;
    aw_pending        = 0;
    w_pending         = 0;
    write_accepted    = 0;
    write_started     = 0;
    read_busy         = 0;
    ar_pending        = 0;
    read_first        = 0;
    read_started      = 0;
    b_held            = 0;
    b_held_resp       = 0;
    r_held            = 0;
    r_held_data       = 0;
    r_held_resp       = 0;
    axi_ready_percent = 100;
    aw_edge           = -1;
    w_edge            = -1;
    ar_edge           = -1;
    read_data         = 0;
    read_resp         = 0;
    reset_entry_edge  = -1;
    writes_done       = 0;
    foreach (done_edge[w])
      done_edge[w] = -1;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_from = -1;
    trace_to   = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    model   = new();
    traffic = new(model, seed);
    random  = new(seed + 1000);
    hrm_fault_pkg::clear_faults();

    case (test_name)
      "bist":  edge_limit = 60000;
      "axi":   edge_limit = 80000;
      default: edge_limit = 12000;
    endcase

    power_on_reset();
    case (test_name)
      "workload":  test_workload();
      "random":    test_random();
      "repeat":    test_repeat();
      "boxes":     test_boxes();
      "distances": test_distances();
      "launch":    test_launch();
      "resets":    test_resets();
      "bist":      test_bist();
      "axi":       test_axi();
      "shift":     test_shift();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
