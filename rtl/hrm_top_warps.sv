// Outstanding ray counts per warp and the launch_done reporter.
module hrm_top_warps
  import hrm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,
  input  logic                         event_accept,
  input  logic                         event_last,
  input  logic [WARP_W-1:0]            event_warp,
  input  logic [1:0]                   finish_valid,
  input  logic [1:0][WARP_W-1:0]       finish_warp,
  input  logic [2:0]                   transit_valid,
  input  logic [2:0][WARP_W-1:0]       transit_warp,
  output logic                         launch_done_valid,
  output logic [WARP_W-1:0]            launch_done_warp
);

  // A warp can hold every ray in flight, so the count reaches SLICES * SLOTS.
  localparam int COUNT_W = $clog2(SLICES * SLOTS + 1);

  logic [WARPS-1:0][COUNT_W-1:0] count_q;
  logic [WARPS-1:0]              last_seen_q;
  logic [WARPS-1:0]              pending_q;
  logic                          done_valid_q;
  logic [WARP_W-1:0]             done_warp_q;
  logic [1:0]                    count_finish_q;
  logic [1:0][WARP_W-1:0]        count_warp_q;

  logic [WARPS-1:0][COUNT_W-1:0] count_next;
  logic [WARPS-1:0]              last_seen_next;
  logic [WARPS-1:0]              reported;
  logic [WARPS-1:0]              in_transit;
  logic [WARPS-1:0]              ready_to_report;
  logic                          report_valid;
  logic [WARP_W-1:0]             report_warp;

  // FINISH ALIGNMENT
  // A finish arrives one edge after the last write, and a launch two edges
  // after it is taken. Delaying the finish by one edge lets a launch taken at
  // the last write's edge meet it in the same count update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_finish_q <= '0;
    end else begin
      count_finish_q <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_warp_q <= finish_warp;
  end

  // LAUNCHES IN TRANSIT
  // A launch taken before the report edge counts toward the completion, so a
  // warp is not reported while one of its launches is still on the way.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      in_transit[w] = 1'b0;
      for (int t = 0; t < 3; t++) begin
        in_transit[w] = in_transit[w] | (transit_valid[t] & (transit_warp[t] == WARP_W'(w)));
      end
      ready_to_report[w] = pending_q[w] & ~in_transit[w];
    end
  end

  // LOWEST PENDING WARP
  always_comb begin
    report_valid = 1'b0;
    report_warp  = '0;
    for (int w = WARPS - 1; w >= 0; w--) begin
      if (ready_to_report[w]) begin
        report_valid = 1'b1;
        report_warp  = WARP_W'(w);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      reported[w] = report_valid & (report_warp == WARP_W'(w));
    end
  end

  // COUNTS AND COMPLETION
  // One launch and two record finishes can meet on one warp in a cycle. The
  // net change (-2 to +1) fits a 2-bit two's complement delta, so each warp
  // needs one adder.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic       up;
      logic [1:0] down;
      logic [1:0] delta;
      up    = event_accept & (event_warp == WARP_W'(w));
      down  = {1'b0, count_finish_q[0] & (count_warp_q[0] == WARP_W'(w))}
            + {1'b0, count_finish_q[1] & (count_warp_q[1] == WARP_W'(w))};
      delta = {1'b0, up} - down;
      count_next[w]     = count_q[w] + {{(COUNT_W-2){delta[1]}}, delta};
      last_seen_next[w] = (last_seen_q[w] & ~reported[w]) | (event_last & (event_warp == WARP_W'(w)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      last_seen_q <= '0;
      pending_q   <= '0;
    end else begin
      count_q     <= count_next;
      last_seen_q <= last_seen_next;
      for (int w = 0; w < WARPS; w++) begin
        pending_q[w] <= last_seen_next[w] & (count_next[w] == '0);
      end
    end
  end

  // REPORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_warp_q  <= '0;
    end else begin
      done_valid_q <= report_valid;
      done_warp_q  <= report_warp;
    end
  end

  assign launch_done_valid = done_valid_q & port_rst_n;
  assign launch_done_warp  = done_warp_q;

endmodule
