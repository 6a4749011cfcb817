// Issue stage that picks one queued message a cycle and starts its array accesses.
module hrm_slice_issue
  import hrm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Oldest box, queued or landed
  input  logic              box_valid,
  input  logic [SLOT_W-1:0] box_slot,
  input  logic [31:0]       box_dist,
  input  logic [TAG_W-1:0]  box_tag,
  output logic              box_pop,

  // Input FIFO head
  input  logic [3:0]        fifo_count,
  input  logic [2:0]        fifo_type,
  input  logic [SLOT_W-1:0] fifo_slot,
  input  logic [31:0]       fifo_dist,
  input  logic [BODY_W-1:0] fifo_body,
  output logic              fifo_pop,

  // Ray dones further on
  input  logic              compare_done,
  input  logic              record_pop,

  // Array reads and writes
  output logic [SLOT_W-1:0] issue_slot,
  output logic              closest_read,
  output logic [6:0]        closest_raddr,
  output logic              instance_ce,
  output logic              instance_we,
  output logic [31:0]       instance_wdata,

  // Issued message
  output logic              issued_tri,
  output logic              issued_box,
  output logic              issued_instance,
  output logic              issued_done,
  output logic [SLOT_W-1:0] issued_slot,
  output logic [31:0]       issued_dist,
  output logic [BODY_W-1:0] issued_body,     // box tag in [7:0]

  output logic              err_unknown
);

  logic [2:0] reserved;      // drain entries plus ray dones past the compare stage
  logic       record_credit;
  logic       head_done;
  logic       take_tri;
  logic       take_instance;
  logic       take_done;
  logic       take_unknown;
  logic       issue_write;

  // SELECT
  // A ray done still in the issue or compare register holds its drain slot
  // too. The one in the issue register is counted before its slot's active
  // flag is known, so a ray done for an inactive slot holds a slot for one
  // cycle.
  assign record_credit = (reserved + 3'(compare_done) + 3'(issued_done) < 3'(DRAIN_DEPTH));
  assign head_done     = (fifo_type == MSG_DONE);

  assign box_pop  = box_valid;
  assign fifo_pop = !box_pop && (fifo_count != '0) && (!head_done || record_credit);

  assign take_tri      = fifo_pop && (fifo_type == MSG_TRI);
  assign take_instance = fifo_pop && (fifo_type == MSG_INST);
  assign take_done     = fifo_pop && head_done;
  assign take_unknown  = fifo_pop && fifo_type[2];

  assign issue_slot = box_pop ? box_slot : fifo_slot;

  // ARRAYS
  assign closest_read  = box_pop || take_tri || take_done;
  assign closest_raddr = issue_slot[SLOT_W-1:1];

  // The instance array is written even for an inactive slot. Its word is not
  // read again before a launch clears the slot's instance-set flag.
  assign instance_ce    = take_tri || take_instance;
  assign instance_we    = take_instance;
  assign instance_wdata = fifo_body[31:0];

  // DRAIN CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(compare_done) - 3'(record_pop);
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_tri      <= 1'b0;
      issued_box      <= 1'b0;
      issued_instance <= 1'b0;
      issued_done     <= 1'b0;
      err_unknown     <= 1'b0;
    end else begin
      issued_tri      <= take_tri;
      issued_box      <= box_pop;
      issued_instance <= take_instance;
      issued_done     <= take_done;
      err_unknown     <= take_unknown;
    end
  end

  logic issue_clk;

  assign issue_write = box_pop || take_tri || take_instance || take_done;

  hrm_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued_slot <= issue_slot;
    issued_dist <= box_pop ? box_dist : fifo_dist;
    issued_body <= {fifo_body[BODY_W-1:TAG_W], box_pop ? box_tag : fifo_body[TAG_W-1:0]};
  end

endmodule
