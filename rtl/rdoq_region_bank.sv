// ----------------------------------------------------------------------------
// rdoq_region_bank.sv : four-bank register file of search sums
// ----------------------------------------------------------------------------

module rdoq_region_bank #(
  parameter int WIDTH = 33
) (
  input  logic                   clk,
  input  logic [3:0]             write_enable,
  input  logic [3:0][2:0]        write_index,
  input  logic [3:0][WIDTH-1:0]  write_data,
  input  logic [3:0][7:0]        read_select,
  output logic [3:0][WIDTH-1:0]  read_data
);

  // Bank b holds entries 4e + b, e = 0..7
  logic [WIDTH-1:0] entry [4][8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_enable[b]) begin
        entry[b][write_index[b]] <= write_data[b];
      end
    end
  end

  // One-hot read select, decoded a stage ahead
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_data[b] = '0;
      for (int e = 0; e < 8; e++) begin
        read_data[b] = read_data[b] | ({WIDTH{read_select[b][e]}} & entry[b][e]);
      end
    end
  end

endmodule
