// Row distribution from the pattern buffer to the channels (R1 to R3)
//
// The shift and capture tokens of the engine are delayed by one cycle (R1) to
// meet the macros' read data, which is registered beside the macros (R2) and
// then once more at the entry of each edge (R3). A capture token is dropped at
// R3 when the last shift row ahead of it had its end-of-test bit set.
module scb_row_dist #(
  parameter int CHANNELS = 14
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     dft_se,
  input  logic                     clear,
  input  logic                     issue_valid,
  input  logic                     issue_first,
  input  logic                     issue_capture,
  input  logic [255:0]             read_data,
  output logic [CHANNELS-1:0]      lane_valid,
  output logic [CHANNELS-1:0]      lane_first,
  output logic [CHANNELS-1:0]      lane_capture,
  output logic [CHANNELS-1:0]      lane_compare,
  output logic [18*CHANNELS-1:0]   lane_field,
  output logic                     busy
);
  localparam int FIELD_BITS = 18 * CHANNELS;
  localparam int COMPARE_BIT = 252;
  localparam int END_BIT = 253;

  // channels per edge, north first (14 channels give 5, 5 and 4)
  localparam int EDGES = 3;
  localparam int NORTH = (CHANNELS + 2) / 3;
  localparam int EAST = (CHANNELS - NORTH + 1) / 2;

  // clock gates
  logic control_clk;
  logic row_clk;
  logic edge_clk;
  logic read_valid;
  logic read_capture;
  logic row_valid;
  logic row_capture;
  logic [EDGES-1:0] edge_valid;
  logic [EDGES-1:0] edge_capture;

  // The edge copies of the control are equal, so the north copy stands for
  // all three.
  assign busy = read_valid | read_capture | row_valid | row_capture | edge_valid[0] | edge_capture[0];

  scb_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (issue_valid | issue_capture | busy),
    .test_enable(dft_se),
    .gated_clk  (control_clk)
  );

  scb_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(dft_se),
    .gated_clk  (row_clk)
  );

  scb_clock_gate u_edge_gate (
    .clk        (clk),
    .enable     (row_valid),
    .test_enable(dft_se),
    .gated_clk  (edge_clk)
  );

  // R1 tokens, in step with the macros' address latch
  logic read_first;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_valid <= issue_valid & ~clear;
      read_capture <= issue_capture & ~clear;
    end
  end

  always_ff @(posedge control_clk)
    read_first <= issue_first;

  // R2 row register beside the macros
  logic [FIELD_BITS-1:0] row_field;
  logic                  row_first;
  logic                  row_compare;
  logic                  row_end;

  always_ff @(posedge row_clk) begin
    row_field <= read_data[FIELD_BITS-1:0];
    row_compare <= read_data[COMPARE_BIT];
    row_end <= read_data[END_BIT];
    row_first <= read_first;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_capture <= 1'b0;
    end else begin
      row_valid <= read_valid & ~clear;
      row_capture <= read_capture & ~clear;
    end
  end

  // R3 edge registers
  logic [FIELD_BITS-1:0] edge_field;
  logic [EDGES-1:0]      edge_first;
  logic [EDGES-1:0]      edge_compare;
  logic                  end_of_test;

  // end_of_test keeps the bit of the last shift row that passed, which is
  // the row just ahead of any capture token in R2.
  always_ff @(posedge edge_clk) begin
    edge_field <= row_field;
    end_of_test <= row_end;
  end

  // one copy of the control per edge (0 north, 1 east, 2 south)
  for (genvar e = 0; e < EDGES; e++) begin : g_edge
    always_ff @(posedge edge_clk) begin
      edge_first[e] <= row_first;
      edge_compare[e] <= row_compare;
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_valid[e] <= 1'b0;
        edge_capture[e] <= 1'b0;
      end else begin
        edge_valid[e] <= row_valid & ~clear;
        edge_capture[e] <= row_capture & ~end_of_test & ~clear;
      end
    end
  end

  // lanes
  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    localparam int EDGE = c < NORTH ? 0 : (c < NORTH + EAST ? 1 : 2);

    assign lane_valid[c] = edge_valid[EDGE];
    assign lane_first[c] = edge_first[EDGE];
    assign lane_capture[c] = edge_capture[EDGE];
    assign lane_compare[c] = edge_compare[EDGE];
  end

  assign lane_field = edge_field;
endmodule
