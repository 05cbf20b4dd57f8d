// Ping-pong zoom buffers with the decimator writes and the fine-bin read port.
module peel_zoom_buffers #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cand_start,
  input  logic                   cand_buffer,
  input  logic [LANES-1:0]       lane_write,      // one lane at a time
  input  logic [LANES-1:0][22:0] lane_i,
  input  logic [LANES-1:0][22:0] lane_q,
  output logic                   cand_written,
  input  logic                   zoom_read_enable,
  input  logic                   zoom_read_buffer,
  input  logic [5:0]             zoom_read_address,
  output logic [63:0]            zoom_read_data
);

  localparam int LANE_BITS = $clog2(LANES);

  logic        write_buffer;
  logic [5:0]  write_count;
  logic        write_enable;
  logic        write_last;
  logic [5:0]  write_address;
  logic [22:0] write_i;
  logic [22:0] write_q;
  logic [22:0] select_i;
  logic [22:0] select_q;
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [1:0][6:0]  buffer_address;
  logic [1:0][63:0] buffer_data;
  logic        read_select;
  logic        write_clk;

  // LANE SELECT
  always_comb begin
    select_i = '0;
    select_q = '0;
    for (int k = 0; k < LANES; k++) begin
      select_i |= lane_i[k] & {23{lane_write[k]}};
      select_q |= lane_q[k] & {23{lane_write[k]}};
    end
  end

  // WRITE REGISTERS
  // The lanes write in turn after each dump, so the n-th write of a candidate
  // is lane n mod LANES with its zoom sample n / LANES, at address
  // lane * 64 / LANES + n / LANES.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
      write_count <= '0;
      cand_written <= 1'b0;
    end else begin
      write_enable <= |lane_write;
      write_last <= (|lane_write) & (write_count == 6'd63);
      cand_written <= write_last;
      if (|lane_write) begin
        write_count <= write_count + 6'd1;
      end
    end
  end

  // The write registers have no reset and load only on these edges.
  peel_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cand_start | (|lane_write)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (cand_start) begin
      write_buffer <= cand_buffer;
    end
    if (|lane_write) begin
      write_address <= {write_count[LANE_BITS-1:0], write_count[5:LANE_BITS]};
      write_i <= select_i;
      write_q <= select_q;
    end
  end

  // BUFFER PORTS
  for (genvar b = 0; b < 2; b++) begin : buffer
    logic read_here;

    assign read_here = zoom_read_enable & (zoom_read_buffer == 1'(b));
    assign buffer_write[b] = write_enable & (write_buffer == 1'(b));
    assign buffer_enable[b] = buffer_write[b] | read_here;
    assign buffer_address[b] = {1'b0, buffer_write[b] ? write_address : zoom_read_address};

    peel_buffer_ram u_buffer (
      .clk        (clk),
      .enable     (buffer_enable[b]),
      .write      (buffer_write[b]),
      .address    (buffer_address[b]),
      .write_data ({9'd0, write_q, 9'd0, write_i}),
      .read_data  (buffer_data[b])
    );
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (zoom_read_enable) begin
      read_select <= zoom_read_buffer;
    end
  end

  assign zoom_read_data = buffer_data[read_select];

endmodule
