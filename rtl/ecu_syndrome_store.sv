module ecu_syndrome_store (
  input  logic             clk,
  input  logic             test_enable,

  // syndrome and key ID, written with beat 1
  input  logic             syndrome_write,
  input  logic [5:0]       syndrome_entry,
  input  logic [63:0]      syndrome,
  input  logic [5:0]       key_id,

  // residual, written with the verdict
  input  logic             residual_write,
  input  logic [5:0]       residual_entry,
  input  logic [55:0]      residual,

  // trial reads
  input  logic [5:0]       read_entry,
  output logic [63:0]      read_syndrome,
  input  logic [5:0]       residual_read_entry,
  output logic [55:0]      read_residual,
  input  logic [5:0]       key_read_entry,
  output logic [5:0]       read_key_id,

  output logic [63:0][5:0] entry_key_id
);
  logic [63:0] syndrome_rows [64];
  logic [55:0] residual_rows [64];
  logic [5:0]  key_rows [64];
  logic [63:0]       syndrome_clock;
  logic [63:0]       residual_clock;

  for (genvar e = 0; e < 64; e++) begin : gen_row
    ecu_clock_gate u_syndrome_gate (
      .clk         (clk),
      .enable      (syndrome_write && syndrome_entry == 6'(e)),
      .test_enable (test_enable),
      .gated_clk   (syndrome_clock[e])
    );

    ecu_clock_gate u_residual_gate (
      .clk         (clk),
      .enable      (residual_write && residual_entry == 6'(e)),
      .test_enable (test_enable),
      .gated_clk   (residual_clock[e])
    );

    logic [63:0] syndrome_row;
    logic [5:0]  key_row;
    logic [55:0] residual_row;

    always_ff @(posedge syndrome_clock[e]) begin
      syndrome_row <= syndrome;
      key_row <= key_id;
    end

    always_ff @(posedge residual_clock[e])
      residual_row <= residual;

    assign syndrome_rows[e] = syndrome_row;
    assign key_rows[e] = key_row;
    assign residual_rows[e] = residual_row;
    assign entry_key_id[e] = key_row;
  end

  // and-or read muxes, which map to about half the cells of an indexed read
  always_comb begin
    read_syndrome = '0;
    read_residual = '0;
    read_key_id = '0;
    for (int e = 0; e < 64; e++) begin
      read_syndrome = read_syndrome | (syndrome_rows[e] & {64{read_entry == 6'(e)}});
      read_residual = read_residual | (residual_rows[e] & {56{residual_read_entry == 6'(e)}});
      read_key_id = read_key_id | (key_rows[e] & {6{key_read_entry == 6'(e)}});
    end
  end
endmodule
