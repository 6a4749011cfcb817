// Trace launch with its launch buffer, ray active array and destination banks.
module hrm_top_launch
  import hrm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_rst_n,
  input  logic                              scan_en,
  input  logic                              mbist_active,

  // launch port
  input  logic                              launch_valid,
  output logic                              launch_ready,
  input  logic [RAY_W-1:0]                  launch_ray,
  input  logic [WARP_W-1:0]                 launch_warp,
  input  logic [LANE_W-1:0]                 launch_lane,
  input  logic [REG_W-1:0]                  launch_reg,
  input  logic [3:0]                        launch_fields,
  input  logic                              launch_last,

  // slice side-band
  output logic [SLICES-1:0]                 slice_launch_valid,
  output logic [SLOT_W-1:0]                 slice_launch_slot,

  // launch outcome, one cycle after the bank write
  output logic                              event_accept,
  output logic                              event_refuse,
  output logic                              event_last,
  output logic [WARP_W-1:0]                 event_warp,

  // launches still on their way to the warp counts
  output logic [2:0]                        transit_valid,
  output logic [2:0][WARP_W-1:0]            transit_warp,

  // writer side
  input  logic [SLICES-1:0]                 bank_read,
  input  logic [SLICES-1:0][SLOT_W-1:0]     bank_read_slot,
  output logic [SLICES-1:0][31:0]           bank_rdata,
  input  logic [1:0]                        finish_valid,
  input  logic [1:0][RAY_W-1:0]             finish_ray,

  // bank BIST
  input  logic [SLICES-1:0]                 bist_mode,
  input  logic [SLICES-1:0]                 bist_ce,
  input  logic [SLICES-1:0]                 bist_we,
  input  logic [SLICES-1:0][SLOT_W-1:0]     bist_addr,
  input  logic [SLICES-1:0][31:0]           bist_wdata
);

  localparam int RAYS = SLICES * SLOTS;

  typedef struct packed {
    logic [RAY_W-1:0]  ray;
    logic [WARP_W-1:0] warp;
    logic [LANE_W-1:0] lane;
    logic [REG_W-1:0]  base;
    logic [3:0]        fields;
    logic              last;
  } entry_t;

  logic   ready_q;
  logic   take;
  entry_t incoming;

  logic   head_valid_q;
  logic   second_valid_q;
  entry_t head_q;
  entry_t second_q;
  logic   head_load;
  logic   second_load;
  logic   head_clk;
  logic   second_clk;

  logic   [1:0]        head_bank;
  logic   [SLOT_W-1:0] head_slot;
  logic                conflict;
  logic                go;
  logic                head_active;
  logic                accept;
  logic                refuse;

  logic [RAYS-1:0]     active_q;
  logic [RAYS-1:0]     set_bit;
  logic [RAYS-1:0]     clear_bit;
  logic [31:0]         set_high;
  logic [31:0]         set_low;
  logic [1:0][31:0]    clear_high;
  logic [1:0][31:0]    clear_low;

  logic [SLICES-1:0]              bank_ce;
  logic [SLICES-1:0]              bank_we;
  logic [SLICES-1:0][SLOT_W-1:0]  bank_addr;
  logic [31:0]                    bank_wdata;

  // LAUNCH BUFFER
  // Two entries, so a launch held back for one cycle by a writer read of its
  // bank does not drop launch_ready when launches arrive every cycle.
  assign launch_ready = ready_q & port_rst_n;
  assign take         = launch_valid & launch_ready;

  assign incoming.ray    = launch_ray;
  assign incoming.warp   = launch_warp;
  assign incoming.lane   = launch_lane;
  assign incoming.base   = launch_reg;
  assign incoming.fields = launch_fields;
  assign incoming.last   = launch_last;

  assign head_bank = head_q.ray[1:0];
  assign head_slot = head_q.ray[RAY_W-1:2];
  assign conflict  = bank_read[head_bank];
  assign go        = head_valid_q & ~conflict;

  assign head_load   = (~head_valid_q | go) & (second_valid_q | take);
  assign second_load = head_valid_q & ~go & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q   <= 1'b0;
      second_valid_q <= 1'b0;
      ready_q        <= 1'b1;
    end else begin
      head_valid_q   <= second_valid_q | take | (head_valid_q & ~go);
      second_valid_q <= (second_valid_q & ~go) | second_load;
      ready_q        <= ~((second_valid_q & ~go) | second_load) & ~mbist_active;
    end
  end

  hrm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  hrm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= second_valid_q ? second_q : incoming;
  end

  always_ff @(posedge second_clk) begin
    second_q <= incoming;
  end

  // ACTIVE CHECK
  assign head_active = active_q[head_q.ray];
  assign accept      = go & ~head_active;
  assign refuse      = go & head_active;

  // ACTIVE ARRAY
  // A finish clears a bit that is set, and a launch of that ray in the same
  // cycle has already been refused, so clear wins over set and the set needs
  // no look at the old value. Ray numbers are decoded in two 5-bit halves.
  always_comb begin
    set_high = '0;
    set_low  = '0;
    set_high[head_q.ray[9:5]] = go;
    set_low[head_q.ray[4:0]]  = 1'b1;
    for (int p = 0; p < 2; p++) begin
      clear_high[p] = '0;
      clear_low[p]  = '0;
      clear_high[p][finish_ray[p][9:5]] = finish_valid[p];
      clear_low[p][finish_ray[p][4:0]]  = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      set_bit[i]   = set_high[i / 32] & set_low[i % 32];
      clear_bit[i] = (clear_high[0][i / 32] & clear_low[0][i % 32])
                   | (clear_high[1][i / 32] & clear_low[1][i % 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= (active_q | set_bit) & ~clear_bit;
    end
  end

  // SLICE SIDE-BAND AND OUTCOME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_launch_valid <= '0;
      event_accept       <= 1'b0;
      event_refuse       <= 1'b0;
      event_last         <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_launch_valid[s] <= accept & (head_bank == 2'(s));
      end
      event_accept <= accept;
      event_refuse <= refuse;
      event_last   <= go & head_q.last;
    end
  end

  always_ff @(posedge clk) begin
    slice_launch_slot <= head_slot;
    event_warp        <= head_q.warp;
  end

  // LAUNCHES IN TRANSIT
  // The second entry, the head and the outcome register, so the warp reporter
  // can hold back a warp whose launch has been taken but not yet counted.
  assign transit_valid = {event_accept | event_refuse, head_valid_q, second_valid_q};
  assign transit_warp  = {event_warp, head_q.warp, second_q.warp};

  // DESTINATION BANKS
  // The writer read has priority. The head waits while its bank is being
  // read, so a bank never sees a read and a write together.
  assign bank_wdata = {9'd0, head_q.warp, head_q.lane, head_q.base, head_q.fields};

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      bank_we[s]   = accept & (head_bank == 2'(s));
      bank_ce[s]   = bank_read[s] | bank_we[s];
      bank_addr[s] = bank_read[s] ? bank_read_slot[s] : head_slot;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    hrm_ram_256x32 u_dest (
      .clk        (clk),
      .bist_mode  (bist_mode[s]),
      .bist_ce    (bist_ce[s]),
      .bist_we    (bist_we[s]),
      .bist_addr  (bist_addr[s]),
      .bist_wdata (bist_wdata[s]),
      .ce         (bank_ce[s]),
      .we         (bank_we[s]),
      .addr       (bank_addr[s]),
      .wdata      (bank_wdata),
      .rdata      (bank_rdata[s])
    );
  end

endmodule
