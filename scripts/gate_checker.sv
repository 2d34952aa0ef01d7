// ----------------------------------------------------------------------------
// gate_checker.sv : clock gates closed while the block is empty
// ----------------------------------------------------------------------------

// Bound into every clock gate cell of the RTL. Only the ports of drogue_rdoq
// are read, upward by module name, so no busy or enable term under test
// takes part in the rule.
module rdoq_gate_checker (
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  // Every gate closes within three cycles of the last output beat or of the
  // release of reset. The limit leaves a wide margin above that.
  localparam int CloseCycles = 32;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------

  wire        clk       = drogue_rdoq.clk;
  wire        rst_n     = drogue_rdoq.rst_n;
  wire        in_valid  = drogue_rdoq.in_valid;
  wire        in_ready  = drogue_rdoq.in_ready;
  wire [63:0] in_data   = drogue_rdoq.in_data;
  wire        in_last   = drogue_rdoq.in_last;
  wire        out_valid = drogue_rdoq.out_valid;
  wire        out_ready = drogue_rdoq.out_ready;
  wire        out_last  = drogue_rdoq.out_last;

  // --------------------------------------------------------------------------
  // Gate edges
  // --------------------------------------------------------------------------

  int gate_edges = 0;
  int edges_seen = 0;

  always @(posedge GCLK)
    gate_edges = gate_edges + 1;

  // --------------------------------------------------------------------------
  // Empty block
  // --------------------------------------------------------------------------

  // The ports are sampled at the falling edge, where they hold the values
  // that the next rising edge takes, so in_valid counts against the edge
  // that it opens the control gate for. The testbench never moves rst_n
  // near the falling edge. Every block packet of a legal size leaves as one
  // block, whatever its errors, and a reset drops all blocks in flight.
  int blocks_in    = 0;
  int blocks_out   = 0;
  bit packet_open  = 1'b0;
  bit empty        = 1'b0;
  int empty_cycles = 0;

  always @(negedge clk) begin
    if (gate_edges != edges_seen && empty_cycles >= CloseCycles)
      $error("%m: clock gate clocked %0d cycles after the block was left empty",
             empty_cycles);
    edges_seen = gate_edges;

    if (rst_n !== 1'b1) begin
      blocks_in   = 0;
      blocks_out  = 0;
      packet_open = 1'b0;
    end else begin
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (!packet_open && in_data[63:60] == 4'h1 && in_data[59:57] < 3'd4)
          blocks_in = blocks_in + 1;
        packet_open = in_last !== 1'b1;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1)
        blocks_out = blocks_out + 1;
    end

    empty = rst_n === 1'b1 && in_valid === 1'b0 && out_valid === 1'b0 &&
            !packet_open && blocks_in == blocks_out;
    empty_cycles = empty ? empty_cycles + 1 : 0;
  end

  // One line per bound gate, which the check counts
  final
    $display("gate checker %m: %0d gate edges", gate_edges);

endmodule

bind ICGx2_ASAP7_75t_L rdoq_gate_checker u_gate_checker (.GCLK (GCLK));
