// Sensor command register, reading registers and the one-word reading slot.
// The sensor has no reset and would take scan data on cmd for commands, so cmd
// is forced to zero until scan_en has been low and the top out of reset for
// GUARD_END cycles. That count is kept in plain flops that the flow leaves off
// the scan chains: shift clears it and no pattern can load it.
module fst_top_sensor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        scan_en,
  // the top's reset, low from the first edge that samples rst_n low
  input  logic        early_rst_n,

  // command written to SENSOR_CMD
  input  logic        command_write,
  input  logic [7:0]  command_value,

  // sensor pins
  output logic [7:0]  cmd,
  input  logic [15:0] reading,
  input  logic        reading_valid,

  // slot towards the export merge
  output logic        slot_valid,
  input  logic        slot_ready,
  output logic [15:0] slot_reading
);

  // The guard opens well before the quiet time after a reset ends, so no command is ever lost to it.
  localparam logic [2:0] GUARD_END = 3'd7;

  logic [15:0] reading_pin;
  logic        reading_valid_pin;
  logic [7:0]  command;
  logic [2:0]  guard_count;
  logic        guard_open;

  // command, one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= command_write ? command_value : 8'h00;
    end
  end

  // test guard, plain flops without reset
  always_ff @(posedge clk) begin
    if (scan_en || !early_rst_n) begin
      guard_count <= '0;
    end else if (guard_count != GUARD_END) begin
      guard_count <= guard_count + 1'b1;
    end
  end

  assign guard_open = (guard_count == GUARD_END) && early_rst_n && !scan_en;
  assign cmd = guard_open ? command : 8'h00;

  // reading registers
  always_ff @(posedge clk) begin
    reading_pin <= reading;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_valid_pin <= 1'b0;
    end else begin
      reading_valid_pin <= reading_valid && open;
    end
  end

  // A new reading overwrites one that has not left yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (reading_valid_pin) begin
      slot_valid <= 1'b1;
    end else if (slot_ready) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reading_valid_pin) begin
      slot_reading <= reading_pin;
    end
  end

endmodule
