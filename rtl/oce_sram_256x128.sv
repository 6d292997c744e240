// ======================================================================
// oce_sram_256x128.sv        256x128 SRAM wrapper with pin capture
// ======================================================================

module oce_sram_256x128 (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  localparam int WIDTH  = 128;
  localparam int GROUP  = 8;
  localparam int COPIES = WIDTH / GROUP;

  logic [WIDTH-1:0] macro_read_data;

  // Macro
  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable | write_enable)
  );

  // Capture enable, one kept register per group of 8 bits to bound its
  // fanout, so that synthesis cannot merge the copies
  logic [COPIES-1:0] read_taken;

  for (genvar g = 0; g < COPIES; g++) begin : g_read_taken_copy
    (* keep *) always_ff @(posedge clk) begin
      read_taken[g] <= read_enable;
    end
  end

  // Pin capture register
  always_ff @(posedge clk) begin
    for (int g = 0; g < COPIES; g++) begin
      if (read_taken[g]) begin
        read_data[g*GROUP +: GROUP] <= macro_read_data[g*GROUP +: GROUP];
      end
    end
  end

  // Single port: a read and a write never share a cycle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      assert (!write_enable);
    end
  end

endmodule
