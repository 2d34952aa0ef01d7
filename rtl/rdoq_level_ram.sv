// ----------------------------------------------------------------------------
// rdoq_level_ram.sv : level buffer around a 256 x 64 SRAM macro
// ----------------------------------------------------------------------------

module rdoq_level_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic [63:0] macro_data;

  // Chip enable stays low in every cycle without access
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data is registered in the cycle after the read
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // One access per cycle, never a read and a write together
  single_access : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read && write));

endmodule
