// fst_link_tx with the reset of its credit counter removed, to show that the reset check fails
module fst_link_tx
  import fst_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  // producer side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // link pins
  output logic             link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic             link_credit,

  // every credit is back, so the receiver has taken every word sent
  output logic             drained
);

  localparam int COUNT_W = $clog2(LINK_FIFO_DEPTH + 1);

  logic               credit_pin;
  logic [COUNT_W-1:0] credits;
  logic               send;

  // credit pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= link_credit;
    end
  end

  // A credit is usable in the cycle it arrives at the pin register.
  assign in_ready = (credits != '0) || credit_pin;
  assign send = in_valid && in_ready;

  // The receiver returns a word's credit in the cycle after it takes the word from its FIFO. With every credit
  // here or at the pin register, no word is on the link, in the receiver's FIFO or waiting for its credit.
  assign drained = (credits == COUNT_W'(LINK_FIFO_DEPTH)) || ((credits == COUNT_W'(LINK_FIFO_DEPTH - 1)) && credit_pin);

  always_ff @(posedge clk) begin
    if (credit_pin && !send) begin
      credits <= credits + 1'b1;
    end else if (send && !credit_pin) begin
      credits <= credits - 1'b1;
    end
  end

  // output pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      link_data <= in_data;
    end
  end

endmodule
