// Receiving end of a credit link: pin register, four-entry FIFO and credit return
module fst_link_rx
  import fst_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  // high once the logic behind the FIFO can take words
  input  logic             open,

  // link pins
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_credit,

  // consumer side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_W = $clog2(LINK_FIFO_DEPTH + 1);

  logic               pin_valid;
  logic [WIDTH-1:0]   pin_data;
  logic               pop;
  logic [COUNT_W-1:0] owed;
  logic               send_credit;
  logic               fifo_ready;
  logic [COUNT_W-1:0] fifo_count;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= link_data;
  end

  // The sender holds a credit for every word, so the FIFO cannot overflow.
  fst_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (LINK_FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pin_valid),
    .in_ready  (fifo_ready),
    .in_data   (pin_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .count     (fifo_count)
  );

  assign pop = out_valid && out_ready;

  // Checks start with the first reset, since every register holds a random value before it in simulation
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Words held plus credits not yet returned never exceed the FIFO depth.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!pin_valid || fifo_ready);
      assert ({1'b0, owed} + {1'b0, fifo_count} + {{COUNT_W{1'b0}}, pin_valid} <= (COUNT_W + 1)'(LINK_FIFO_DEPTH));
    end
  end

  // credit return
  // Reset loads one owed credit per FIFO entry, and they go out one per cycle
  // once open is high. A pop in the same cycle is passed straight through.
  assign send_credit = open && ((owed != '0) || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(LINK_FIFO_DEPTH);
      link_credit <= 1'b0;
    end else begin
      link_credit <= send_credit;
      if (pop && !send_credit) begin
        owed <= owed + 1'b1;
      end else if (send_credit && !pop) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
