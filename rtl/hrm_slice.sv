// Merger partition that keeps the closest hit of its 256 ray slots and drains their records.
module hrm_slice
  import hrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  // Lane words
  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES-1:0]          lane_box,
  input  logic [LANES*WORD_W-1:0]   lane_data,
  output logic [3:0]                fifo_count,
  output logic [2:0]                box_count,

  // Prune answer
  output logic                      prune_valid,
  output logic [SLOT_W-1:0]         prune_slot,
  output logic [TAG_W-1:0]          prune_tag,
  output logic                      prune_skip,

  // Launch side-band
  input  logic                      launch_valid,
  input  logic [SLOT_W-1:0]         launch_slot,

  // Records
  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [SLOT_W-1:0]         rec_slot,
  output logic [RECORD_W-1:0]       rec_data,

  // Control and errors
  input  logic                      prune_en,
  output logic                      err_inactive,
  output logic                      err_unknown,

  // Memory BIST
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic [2:0]                mbist_fail
);

  localparam int FIFO_W = 3 + SLOT_W + 32 + BODY_W;   // {type, slot, dist, body}

  // Four waiting words must fit into the FIFO's own entries at once
  if (FIFO_DEPTH < 2 * LANES) begin : g_depth_check
    $error("FIFO_DEPTH must be at least %0d", 2 * LANES);
  end
  localparam int BOX_W  = SLOT_W + 32 + TAG_W;        // {slot, dist, tag}

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // LANE REGISTER
  // Every lane input goes straight to a flop, because the top's lane wires
  // cross a partition row and leave no time for the queue selects. The
  // register also holds the last four places of the input FIFO. Its
  // FIFO-bound words move on only at an edge where all of them fit, and the
  // ready rule keeps new words away while they wait.
  logic [LANES-1:0]        landed_valid;
  logic [LANES-1:0]        landed_box;
  logic [LANES*FIFO_W-1:0] landed_words;
  logic [LANES*FIFO_W-1:0] lane_words;
  logic                    fifo_hold;           // landed FIFO words wait in the register
  logic [2:0]              box_queue_count;
  logic [3:0]              fifo_queue_count;
  logic                    lane_clk;

  // Ray bits [1:0] select the slice and the rest the slot
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WORD_W-1:0] word;

    assign word = lane_data[WORD_W*l +: WORD_W];

    assign lane_words[FIFO_W*l +: FIFO_W] = {word[TYPE_LSB +: 3], word[RAY_LSB+2 +: SLOT_W],
                                             word[DIST_LSB +: 32], word[BODY_LSB +: BODY_W]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= '0;
      landed_box   <= '0;
    end else if (fifo_hold) begin
      landed_valid <= landed_valid & ~landed_box;
      landed_box   <= '0;
    end else begin
      landed_valid <= lane_valid;
      landed_box   <= lane_box;
    end
  end

  hrm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!fifo_hold),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    landed_words <= lane_words;
  end

  // LANE SORT
  // Every type but a box goes to the FIFO, unknown ones included, because
  // they are dropped only when issued. The top decodes box words, which keeps
  // the type bits off the queue selects.
  logic [LANES-1:0]        box_first;           // lowest landed box
  logic                    box_bypass;
  logic [LANES-1:0]        box_push;
  logic [LANES-1:0]        fifo_push;
  logic [LANES*BOX_W-1:0]  box_words;

  for (genvar l = 0; l < LANES; l++) begin : g_sort
    logic [FIFO_W-1:0] word;

    assign word = landed_words[FIFO_W*l +: FIFO_W];

    // Box words keep the slot, the distance and the tag
    assign box_words[BOX_W*l +: BOX_W] = {word[BODY_W +: SLOT_W + 32], word[TAG_W-1:0]};
  end

  assign box_first[0] = landed_box[0];
  assign box_first[1] = landed_box[1] && !landed_box[0];
  assign box_first[2] = landed_box[2] && !landed_box[1] && !landed_box[0];
  assign box_first[3] = landed_box[3] && !landed_box[2] && !landed_box[1] && !landed_box[0];

  // With the box queue empty, the oldest landed box is issued from the lane
  // register and the rest are queued, which keeps the answer latency of a
  // box the same as without the register.
  assign box_bypass = (box_queue_count == '0);
  assign box_push   = box_bypass ? landed_box & ~box_first : landed_box;
  assign fifo_push  = fifo_hold ? '0 : landed_valid & ~landed_box;

  // HELD COUNTS
  // The top's ready rule counts every word that the slice holds, in its
  // queues and in the lane register.
  logic [LANES-1:0] landed_fifo;
  logic [2:0]       landed_fifo_count;
  logic [2:0]       landed_box_count;

  assign landed_fifo       = landed_valid & ~landed_box;
  assign landed_fifo_count = 3'(landed_fifo[0]) + 3'(landed_fifo[1]) + 3'(landed_fifo[2]) + 3'(landed_fifo[3]);
  assign landed_box_count  = 3'(landed_box[0]) + 3'(landed_box[1]) + 3'(landed_box[2]) + 3'(landed_box[3]);
  assign fifo_hold         = 5'(fifo_queue_count) + 5'(landed_fifo_count) > 5'(FIFO_DEPTH - LANES);
  assign fifo_count        = fifo_queue_count + 4'(landed_fifo_count);
  assign box_count         = box_queue_count + landed_box_count;

  // QUEUES
  logic              box_queue_pop;
  logic [BOX_W-1:0]  box_head;
  logic [BOX_W-1:0]  box_landed;
  logic [BOX_W-1:0]  box_next;
  logic              box_valid;
  logic              box_pop;
  logic              fifo_pop;
  logic [FIFO_W-1:0] fifo_head;

  hrm_slice_lane_queue #(
    .DEPTH   (BOX_DEPTH),
    .WIDTH   (BOX_W),
    .COUNT_W (3)
  ) u_box_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (box_push),
    .push_data (box_words),
    .pop       (box_queue_pop),
    .head      (box_head),
    .count     (box_queue_count)
  );

  hrm_slice_lane_queue #(
    .DEPTH   (FIFO_DEPTH - LANES),
    .WIDTH   (FIFO_W),
    .COUNT_W (4)
  ) u_input_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (landed_words),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .count     (fifo_queue_count)
  );

  // NEXT BOX
  always_comb begin
    box_landed = '0;
    for (int l = 0; l < LANES; l++) begin
      box_landed = box_landed | ({BOX_W{box_first[l]}} & box_words[BOX_W*l +: BOX_W]);
    end
  end

  assign box_next      = box_bypass ? box_landed : box_head;
  assign box_valid     = !box_bypass || (landed_box != '0);
  assign box_queue_pop = box_pop && !box_bypass;

  // ISSUE
  logic [SLOT_W-1:0] issue_slot;
  logic              closest_read;
  logic [6:0]        closest_raddr;
  logic              instance_ce;
  logic              instance_we;
  logic [31:0]       instance_wdata;
  logic              issued_tri;
  logic              issued_box;
  logic              issued_instance;
  logic              issued_done;
  logic [SLOT_W-1:0] issued_slot;
  logic [31:0]       issued_dist;
  logic [BODY_W-1:0] issued_body;
  logic              compare_done;
  logic              record_pop;

  hrm_slice_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .box_valid       (box_valid),
    .box_slot        (box_next[32+TAG_W +: SLOT_W]),
    .box_dist        (box_next[TAG_W +: 32]),
    .box_tag         (box_next[TAG_W-1:0]),
    .box_pop         (box_pop),
    .fifo_count      (fifo_queue_count),
    .fifo_type       (fifo_head[FIFO_W-1 -: 3]),
    .fifo_slot       (fifo_head[32+BODY_W +: SLOT_W]),
    .fifo_dist       (fifo_head[BODY_W +: 32]),
    .fifo_body       (fifo_head[BODY_W-1:0]),
    .fifo_pop        (fifo_pop),
    .compare_done    (compare_done),
    .record_pop      (record_pop),
    .issue_slot      (issue_slot),
    .closest_read    (closest_read),
    .closest_raddr   (closest_raddr),
    .instance_ce     (instance_ce),
    .instance_we     (instance_we),
    .instance_wdata  (instance_wdata),
    .issued_tri      (issued_tri),
    .issued_box      (issued_box),
    .issued_instance (issued_instance),
    .issued_done     (issued_done),
    .issued_slot     (issued_slot),
    .issued_dist     (issued_dist),
    .issued_body     (issued_body),
    .err_unknown     (err_unknown)
  );

  // SLOT FLAGS
  // Read and updated in the read stage, one cycle after issue
  logic              slot_active;
  logic              slot_hit;
  logic              slot_instance_set;
  logic              set_hit;
  logic [SLOT_W-1:0] hit_slot;

  hrm_slice_slot_flags u_slot_flags (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .launch_valid      (launch_valid),
    .launch_slot       (launch_slot),
    .read_slot         (issued_slot),
    .clear_active      (issued_done),
    .set_instance      (issued_instance),
    .slot_active       (slot_active),
    .slot_hit          (slot_hit),
    .slot_instance_set (slot_instance_set),
    .set_hit           (set_hit),
    .hit_slot          (hit_slot)
  );

  // PIPELINE
  logic [63:0]          closest_rdata;
  logic [31:0]          instance_rdata;
  logic                 closest_write;
  logic [6:0]           closest_waddr;
  logic [63:0]          closest_wdata;
  logic [63:0]          closest_wmask;
  logic                 payload_ce;
  logic                 payload_we;
  logic [SLOT_W-1:0]    payload_addr;
  logic [PAYLOAD_W-1:0] payload_wdata;
  logic [PAYLOAD_W-1:0] payload_rdata;
  logic                 record_valid;
  logic [SLOT_W-1:0]    record_slot;
  logic [RECORD_W-1:0]  record;

  hrm_slice_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .prune_en            (prune_en),
    .issued_tri          (issued_tri),
    .issued_box          (issued_box),
    .issued_instance     (issued_instance),
    .issued_done         (issued_done),
    .issued_slot         (issued_slot),
    .issued_dist         (issued_dist),
    .issued_body         (issued_body),
    .slot_active         (slot_active),
    .slot_hit            (slot_hit),
    .slot_instance_set   (slot_instance_set),
    .closest_rdata       (closest_rdata),
    .instance_rdata      (instance_rdata),
    .payload_rdata       (payload_rdata),
    .prune_valid         (prune_valid),
    .prune_slot          (prune_slot),
    .prune_tag           (prune_tag),
    .prune_skip          (prune_skip),
    .closest_write       (closest_write),
    .closest_waddr       (closest_waddr),
    .closest_wdata       (closest_wdata),
    .closest_wmask       (closest_wmask),
    .payload_ce          (payload_ce),
    .payload_we          (payload_we),
    .payload_addr        (payload_addr),
    .payload_wdata       (payload_wdata),
    .set_hit             (set_hit),
    .hit_slot            (hit_slot),
    .compare_done        (compare_done),
    .err_inactive        (err_inactive),
    .record_valid        (record_valid),
    .record_slot         (record_slot),
    .record              (record)
  );

  // RECORDS
  hrm_slice_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (record_valid),
    .push_slot   (record_slot),
    .push_record (record),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_slot    (rec_slot),
    .rec_data    (rec_data),
    .pop         (record_pop)
  );

  // MEMORY BIST
  logic         closest_bist_mode;
  logic         closest_bist_ce;
  logic         closest_bist_we;
  logic [6:0]   closest_bist_addr;
  logic [63:0]  closest_bist_wdata;
  logic         closest_bist_done;
  logic         closest_bist_fail;
  logic         instance_bist_mode;
  logic         instance_bist_ce;
  logic         instance_bist_we;
  logic [7:0]   instance_bist_addr;
  logic [31:0]  instance_bist_wdata;
  logic         instance_bist_done;
  logic         instance_bist_fail;
  logic         payload_bist_mode;
  logic         payload_bist_ce;
  logic         payload_bist_we;
  logic [7:0]   payload_bist_addr;
  logic [127:0] payload_bist_wdata;
  logic         payload_bist_done;
  logic         payload_bist_fail;

  hrm_mbist_march #(
    .ADDR_W (7),
    .DATA_W (64)
  ) u_closest_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .done      (closest_bist_done),
    .fail      (closest_bist_fail),
    .bist_mode (closest_bist_mode),
    .mem_ce    (closest_bist_ce),
    .mem_we    (closest_bist_we),
    .mem_addr  (closest_bist_addr),
    .mem_wdata (closest_bist_wdata),
    .mem_rdata (closest_rdata)
  );

  hrm_mbist_march #(
    .ADDR_W (8),
    .DATA_W (32)
  ) u_instance_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .done      (instance_bist_done),
    .fail      (instance_bist_fail),
    .bist_mode (instance_bist_mode),
    .mem_ce    (instance_bist_ce),
    .mem_we    (instance_bist_we),
    .mem_addr  (instance_bist_addr),
    .mem_wdata (instance_bist_wdata),
    .mem_rdata (instance_rdata)
  );

  hrm_mbist_march #(
    .ADDR_W (8),
    .DATA_W (128)
  ) u_payload_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .done      (payload_bist_done),
    .fail      (payload_bist_fail),
    .bist_mode (payload_bist_mode),
    .mem_ce    (payload_bist_ce),
    .mem_we    (payload_bist_we),
    .mem_addr  (payload_bist_addr),
    .mem_wdata (payload_bist_wdata),
    .mem_rdata (payload_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= closest_bist_done && instance_bist_done && payload_bist_done;
      mbist_fail <= {payload_bist_fail, instance_bist_fail, closest_bist_fail};
    end
  end

  // ARRAYS
  hrm_ram_128x64m u_closest_ram (
    .clk        (clk),
    .bist_mode  (closest_bist_mode),
    .bist_read  (closest_bist_ce && !closest_bist_we),
    .bist_write (closest_bist_ce && closest_bist_we),
    .bist_addr  (closest_bist_addr),
    .bist_wdata (closest_bist_wdata),
    .read       (closest_read),
    .raddr      (closest_raddr),
    .write      (closest_write),
    .waddr      (closest_waddr),
    .wdata      (closest_wdata),
    .wmask      (closest_wmask),
    .rdata      (closest_rdata)
  );

  hrm_ram_256x32 u_instance_ram (
    .clk        (clk),
    .bist_mode  (instance_bist_mode),
    .bist_ce    (instance_bist_ce),
    .bist_we    (instance_bist_we),
    .bist_addr  (instance_bist_addr),
    .bist_wdata (instance_bist_wdata),
    .ce         (instance_ce),
    .we         (instance_we),
    .addr       (issue_slot),
    .wdata      (instance_wdata),
    .rdata      (instance_rdata)
  );

  hrm_ram_256x128 u_payload_ram (
    .clk        (clk),
    .bist_mode  (payload_bist_mode),
    .bist_ce    (payload_bist_ce),
    .bist_we    (payload_bist_we),
    .bist_addr  (payload_bist_addr),
    .bist_wdata (payload_bist_wdata),
    .ce         (payload_ce),
    .we         (payload_we),
    .addr       (payload_addr),
    .wdata      (payload_wdata),
    .rdata      (payload_rdata)
  );

endmodule
