// Core-domain register file with CTRL, STATUS and the event counters.
module hrm_top_regs
  import hrm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // AXI front end
  input  logic                        write_request,
  input  logic                        write_listed,
  input  logic [2:0]                  write_index,
  input  logic                        write_value,
  input  logic [3:0]                  write_strobe,
  input  logic [2:0]                  read_index,
  output logic [31:0]                 read_data,

  // events and status
  input  logic                        launch_refused,
  input  logic [SLICES-1:0]           err_inactive,
  input  logic [SLICES-1:0]           err_unknown,
  input  logic                        mbist_done,
  input  logic                        mbist_fail,
  input  logic [15:0]                 fail_mask,

  output logic                        prune_en
);

  localparam logic [2:0] INDEX_ID      = 3'(ADDR_ID >> 2);
  localparam logic [2:0] INDEX_CTRL    = 3'(ADDR_CTRL >> 2);
  localparam logic [2:0] INDEX_STATUS  = 3'(ADDR_STATUS >> 2);
  localparam logic [2:0] INDEX_REFUSED = 3'(ADDR_REFUSED >> 2);
  localparam logic [2:0] INDEX_SLICE   = 3'(ADDR_SLICE_ERR >> 2);

  logic                          request_seen_q;
  logic                          prune_en_q;
  logic [15:0]                   refused_q;
  logic [SLICES-1:0][15:0]       inactive_q;
  logic [SLICES-1:0][15:0]       unknown_q;
  logic [31:0]                   read_data_q;

  logic                          write_now;
  logic                          clear_refused;
  logic [SLICES-1:0]             clear_slice;
  logic [31:0]                   read_value;

  // WRITE DETECT
  // The request spans two core_clk edges, and only the first one acts.
  assign write_now     = write_request & ~request_seen_q & write_listed;
  assign clear_refused = write_now & (write_index == INDEX_REFUSED) & (write_strobe != '0);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      clear_slice[s] = write_now & (write_index == INDEX_SLICE + 3'(s)) & (write_strobe != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= write_request;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prune_en_q <= 1'b1;
    end else if (write_now & (write_index == INDEX_CTRL) & write_strobe[0]) begin
      prune_en_q <= write_value;
    end
  end

  assign prune_en = prune_en_q;

  // COUNTERS
  // A clear and an event in the same cycle leave the count at one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q  <= '0;
      inactive_q <= '0;
      unknown_q  <= '0;
    end else begin
      refused_q <= count_next(refused_q, launch_refused, clear_refused);
      for (int s = 0; s < SLICES; s++) begin
        inactive_q[s] <= count_next(inactive_q[s], err_inactive[s], clear_slice[s]);
        unknown_q[s]  <= count_next(unknown_q[s], err_unknown[s], clear_slice[s]);
      end
    end
  end

  function automatic logic [15:0] count_next(logic [15:0] count, logic event_in, logic clear);
    if (clear) begin
      return {15'd0, event_in};
    end
    if (event_in & (count != '1)) begin
      return count + 16'd1;
    end
    return count;
  endfunction

  // READ
  always_comb begin
    case (read_index)
      INDEX_ID:      read_value = ID_VALUE;
      INDEX_CTRL:    read_value = {31'd0, prune_en_q};
      INDEX_STATUS:  read_value = {fail_mask, 14'd0, mbist_fail, mbist_done};
      INDEX_REFUSED: read_value = {16'd0, refused_q};
      default:       read_value = {unknown_q[2'(read_index)], inactive_q[2'(read_index)]};
    endcase
  end

  // The read register is left out of the core reset, so a read accepted at
  // the edge that starts the reset still returns the register's value.
  always_ff @(posedge clk) begin
    read_data_q <= read_value;
  end

  assign read_data = read_data_q;

endmodule
