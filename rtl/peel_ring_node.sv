// Register ring node 1: configuration, command queue and status registers on ring_clk.
module peel_ring_node (
  input  logic         clk,
  input  logic         rst,

  // RING PORTS
  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,

  // COMMAND TO THE CORE
  output logic         command_send,
  output logic [2:0]   command_word,
  output logic         config_two_pass,
  output logic [39:0]  config_lo,
  output logic [39:0]  config_origin,
  output logic [29:0]  config_step,
  output logic [31:0]  config_recip,
  input  logic         command_start,
  input  logic         command_request,

  // STATUS FROM THE CORE
  input  logic         core_reset,        // core in reset, synchronized
  input  logic         status_take,
  input  logic [14:0]  status_flags,      // STATUS bits 17:8, 6 and 3:0
  input  logic [31:0]  status_retune,
  input  logic [31:0]  status_offset,
  input  logic [19:0]  status_pass_cycles
);

  localparam logic [3:0] NODE = 4'd1;

  localparam logic [7:0] ADDRESS_COMMAND     = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG      = 8'h04;
  localparam logic [7:0] ADDRESS_LO_LOW      = 8'h08;
  localparam logic [7:0] ADDRESS_LO_HIGH     = 8'h0C;
  localparam logic [7:0] ADDRESS_ORIGIN_LOW  = 8'h10;
  localparam logic [7:0] ADDRESS_ORIGIN_HIGH = 8'h14;
  localparam logic [7:0] ADDRESS_STEP        = 8'h18;
  localparam logic [7:0] ADDRESS_RECIP       = 8'h1C;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h20;
  localparam logic [7:0] ADDRESS_RETUNE      = 8'h24;
  localparam logic [7:0] ADDRESS_OFFSET      = 8'h28;
  localparam logic [7:0] ADDRESS_PASS_CYCLES = 8'h2C;

  logic [47:0] in_data;
  logic        in_valid;

  logic        served;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] read_value;
  logic        command_valid;

  logic [2:0]  waiting_command;
  logic        waiting;

  logic [14:0] copy_flags;
  logic [31:0] copy_retune;
  logic [31:0] copy_offset;
  logic [19:0] copy_pass_cycles;
  logic [31:0] status_value;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // DECODE
  assign served = in_valid & (in_data[47:44] == NODE) & ~in_data[41];
  assign write = served & in_data[40];
  assign address = in_data[39:32];
  assign data = in_data[31:0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      config_two_pass <= 1'b0;
      config_lo <= '0;
      config_origin <= '0;
      config_step <= '0;
      config_recip <= '0;
    end else if (write) begin
      case (address)
        ADDRESS_CONFIG: config_two_pass <= data[0];
        ADDRESS_LO_LOW: config_lo[31:0] <= data;
        ADDRESS_LO_HIGH: config_lo[39:32] <= data[7:0];
        ADDRESS_ORIGIN_LOW: config_origin[31:0] <= data;
        ADDRESS_ORIGIN_HIGH: config_origin[39:32] <= data[7:0];
        ADDRESS_STEP: config_step <= data[29:0];
        ADDRESS_RECIP: config_recip <= data;
        default: ;
      endcase
    end
  end

  // COMMAND QUEUE
  // A command written while another waits replaces it. One that is written in
  // the edge that starts a transfer waits for the next transfer.
  assign command_valid = write & (address == ADDRESS_COMMAND) &
                         ((data[2:0] == 3'b001) | (data[2:0] == 3'b010) | (data[2:0] == 3'b100));

  always_ff @(posedge clk) begin
    if (command_valid) begin
      waiting_command <= data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else if (command_valid) begin
      waiting <= 1'b1;
    end else if (command_start) begin
      waiting <= 1'b0;
    end
  end

  assign command_send = waiting;
  assign command_word = waiting_command;

  // STATUS COPIES
  // The copies follow the core, so they clear while the core is in reset.
  always_ff @(posedge clk) begin
    if (rst | core_reset) begin
      copy_flags <= '0;
      copy_retune <= '0;
      copy_offset <= '0;
      copy_pass_cycles <= '0;
    end else if (status_take) begin
      copy_flags <= status_flags;
      copy_retune <= status_retune;
      copy_offset <= status_offset;
      copy_pass_cycles <= status_pass_cycles;
    end
  end

  assign status_value = {13'd0, waiting | command_request, copy_flags[14:5], core_reset, copy_flags[4],
                         copy_retune[30], copy_retune[31], copy_flags[3:0]};

  // READ
  always_comb begin
    case (address)
      ADDRESS_CONFIG: read_value = {31'd0, config_two_pass};
      ADDRESS_LO_LOW: read_value = config_lo[31:0];
      ADDRESS_LO_HIGH: read_value = {24'd0, config_lo[39:32]};
      ADDRESS_ORIGIN_LOW: read_value = config_origin[31:0];
      ADDRESS_ORIGIN_HIGH: read_value = {24'd0, config_origin[39:32]};
      ADDRESS_STEP: read_value = {2'd0, config_step};
      ADDRESS_RECIP: read_value = config_recip;
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_RETUNE: read_value = copy_retune;
      ADDRESS_OFFSET: read_value = copy_offset;
      ADDRESS_PASS_CYCLES: read_value = {12'd0, copy_pass_cycles};
      default: read_value = '0;
    endcase
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (served) begin
      ring_out_data[47:42] <= in_data[47:42];
      ring_out_data[41] <= 1'b1;
      ring_out_data[40:32] <= in_data[40:32];
      ring_out_data[31:0] <= write ? data : read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

endmodule
