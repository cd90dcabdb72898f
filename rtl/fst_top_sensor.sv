// Sensor command register, reading registers and the one-word reading slot
module fst_top_sensor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,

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

  logic [15:0] reading_pin;
  logic        reading_valid_pin;

  // command, one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd <= '0;
    end else begin
      cmd <= command_write ? command_value : 8'h00;
    end
  end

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
