// Capture banks of one mixer lane with their port and read registers.
module peel_capture_channel #(
  parameter  int LANES = 4,
  localparam int BANKS = 4 / LANES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 banks_busy,       // the lanes own the bank ports
  input  logic                 cand_start,
  input  logic [BANKS-1:0]     write_enable,
  input  logic [7:0]           write_address,
  input  logic [63:0]          write_data,
  output logic [31:0]          sample            // Q in 31:16, I in 15:0
);

  localparam int SHARE = 2048 / LANES;              // samples a lane reads
  localparam int COUNT_BITS = $clog2(SHARE);

  logic                  reading;
  logic [COUNT_BITS-1:0] read_count;                // sample of this read step
  logic                  fetch;                     // even sample, read a word
  logic [BANKS-1:0]      read_request;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][63:0] bank_data;
  logic [BANKS-1:0]      output_valid;              // read data on the bank output
  logic [63:0]           word;
  logic [31:0]           high_sample;

  // READ SEQUENCE
  // read_count is 0 whenever the channel is idle, so cand_start only has to
  // open the first fetch.
  assign fetch = (cand_start | reading) & ~read_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_count <= '0;
    end else begin
      if (cand_start) begin
        reading <= 1'b1;
      end else if (read_count == COUNT_BITS'(SHARE - 1)) begin
        reading <= 1'b0;
      end
      if (cand_start | reading) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  // BANK PORT REGISTERS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    if (BANKS == 1) begin : single
      assign read_request[b] = fetch;
    end else begin : pair
      assign read_request[b] = fetch & (read_count[COUNT_BITS-1] == 1'(b));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        output_valid[b] <= 1'b0;
      end else begin
        bank_enable[b] <= banks_busy ? read_request[b] : write_enable[b];
        bank_write[b] <= ~banks_busy & write_enable[b];
        output_valid[b] <= bank_enable[b] & ~bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= banks_busy ? read_count[8:1] : write_address;
    end

    peel_bank_ram u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // HALF SELECT AND READ REGISTER
  if (BANKS == 1) begin : single_word
    assign word = bank_data[0];
  end else begin : word_select
    assign word = output_valid[1] ? bank_data[1] : bank_data[0];
  end

  // The bank output is valid for one cycle only, so the high sample waits in
  // its own register for the second cycle. That register loads on every
  // other edge of a read, and only those pass its clock gate.
  logic                  high_clk;

  peel_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (|output_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge clk) begin
    if (|output_valid) begin
      sample <= word[31:0];
    end else begin
      sample <= high_sample;
    end
  end

  always_ff @(posedge high_clk) begin
    if (|output_valid) begin
      high_sample <= word[63:32];
    end
  end

endmodule
