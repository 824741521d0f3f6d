// Formal model of the clock gate, which drives its load enable onto the gated clock net.
module vdi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The check's script moves this net from the clock pin of every flop behind the gate to its
  // enable pin and reconnects the clock pin to clk, so a flop loads at exactly the edges at
  // which the kit's cell passes the clock.
  assign gated_clk = enable | scan_en;

endmodule
