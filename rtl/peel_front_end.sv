// Capture banks, mixer lanes and zoom buffers.
module peel_front_end #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         capture_start,
  output logic         capturing,
  input  logic         banks_busy,
  input  logic         cand_start,
  input  logic [31:0]  cand_word,
  input  logic         cand_buffer,
  output logic         cand_written,
  input  logic         zoom_read_enable,
  input  logic         zoom_read_buffer,
  input  logic [5:0]   zoom_read_address,
  output logic [63:0]  zoom_read_data
);

  localparam int BANKS = 4 / LANES;

  logic [3:0]              bank_write;
  logic [7:0]              bank_write_address;
  logic [63:0]             bank_write_data;
  logic [LANES-1:0]        lane_write;
  logic [LANES-1:0][22:0]  lane_i;
  logic [LANES-1:0][22:0]  lane_q;

  // CAPTURE WRITER
  peel_capture_writer u_capture_writer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .capture_start      (capture_start),
    .capturing          (capturing),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // LANES
  // Lane k reads banks k * 4 / LANES onwards, which hold its share of the
  // capture in order.
  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [31:0] sample;

    peel_capture_channel #(
      .LANES (LANES)
    ) u_channel (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .banks_busy    (banks_busy),
      .cand_start    (cand_start),
      .write_enable  (bank_write[k*BANKS +: BANKS]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .sample        (sample)
    );

    peel_mixer_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_mixer (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .cand_start (cand_start),
      .cand_word  (cand_word),
      .sample     (sample),
      .zoom_write (lane_write[k]),
      .zoom_i     (lane_i[k]),
      .zoom_q     (lane_q[k])
    );
  end

  // ZOOM BUFFERS
  peel_zoom_buffers #(
    .LANES (LANES)
  ) u_zoom_buffers (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cand_start        (cand_start),
    .cand_buffer       (cand_buffer),
    .lane_write        (lane_write),
    .lane_i            (lane_i),
    .lane_q            (lane_q),
    .cand_written      (cand_written),
    .zoom_read_enable  (zoom_read_enable),
    .zoom_read_buffer  (zoom_read_buffer),
    .zoom_read_address (zoom_read_address),
    .zoom_read_data    (zoom_read_data)
  );

endmodule
