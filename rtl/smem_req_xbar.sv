module smem_req_xbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          grant,
  input  logic [3:0][11:0]    head_addr,
  input  logic [3:0][3:0]     head_op,
  input  logic [3:0][3:0]     head_mask,
  input  logic [3:0][127:0]   head_data,
  input  logic [3:0][27:0]    head_chk,
  input  logic [3:0][3:0]     head_psn,
  input  logic [3:0][5:0]     head_tag,
  input  logic [3:0][4:0]     head_grp,

  output logic [7:0]          bank_load,
  output logic [7:0]          bank_req_valid,
  output logic [7:0][8:0]     bank_req_addr,
  output logic [7:0][3:0]     bank_req_op,
  output logic [7:0][3:0]     bank_req_mask,
  output logic [7:0][127:0]   bank_req_data,
  output logic [7:0][27:0]    bank_req_chk,
  output logic [7:0][3:0]     bank_req_psn,
  output logic [7:0][1:0]     bank_req_port,
  output logic [7:0][5:0]     bank_req_tag,
  output logic [7:0][4:0]     bank_req_grp
);

  // Registers hold no defined value before the first reset, and a random power-on state of the reset synchronizer
  // can give a one-cycle reset pulse ahead of the real one, before the partitions are reset. The checks are armed
  // after four consecutive reset cycles and stay armed.
  logic [2:0] reset_cycles = 3'd0;
  logic       armed;
  logic       checking;

  assign armed = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!armed && rst_n)
      reset_cycles <= 3'd0;
    else if (!armed)
      reset_cycles <= reset_cycles + 3'd1;
  end

  assign checking = rst_n && armed;

  localparam int WIDTH = 188;

  logic [3:0]             bus_valid_q;
  logic [3:0][2:0]        bus_bank_q;
  logic [3:0][WIDTH-1:0]  bus_q;
  logic [3:0]             bus_clk;
  logic [7:0][3:0]        hit;
  logic [7:0][WIDTH+1:0]  column_d;
  logic [7:0][WIDTH+1:0]  column_q;
  logic [7:0]             column_clk;

  // port buses, registered after arbitration
  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid_q <= 4'b0000;
    else
      bus_valid_q <= grant;
  end

  for (genvar p = 0; p < 4; p++) begin : g_bus
    smem_clk_gate u_gate (
      .clk     (clk),
      .en      (grant[p]),
      .test_en (scan_en),
      .gclk    (bus_clk[p])
    );

    logic [2:0]       bank_q;
    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge bus_clk[p]) begin
      bank_q <= head_addr[p][2:0];
      payload_q <= {head_grp[p], head_tag[p], head_psn[p], head_chk[p], head_data[p], head_mask[p], head_op[p], head_addr[p][11:3]};
    end

    assign bus_bank_q[p] = bank_q;
    assign bus_q[p] = payload_q;
  end

  // column selects
  for (genvar b = 0; b < 8; b++) begin : g_column
    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit[b][p] = bus_valid_q[p] & (bus_bank_q[p] == b);
    end

    assign bank_load[b] = hit[b] != 4'b0000;

    assign column_d[b] = ({WIDTH+2{hit[b][0]}} & {2'd0, bus_q[0]})
                       | ({WIDTH+2{hit[b][1]}} & {2'd1, bus_q[1]})
                       | ({WIDTH+2{hit[b][2]}} & {2'd2, bus_q[2]})
                       | ({WIDTH+2{hit[b][3]}} & {2'd3, bus_q[3]});

    smem_clk_gate u_gate (
      .clk     (clk),
      .en      (bank_load[b]),
      .test_en (scan_en),
      .gclk    (column_clk[b])
    );

    logic [WIDTH+1:0] payload_q;

    always_ff @(posedge column_clk[b]) begin
      payload_q <= column_d[b];
    end

    assign column_q[b] = payload_q;

    assign bank_req_addr[b] = column_q[b][8:0];
    assign bank_req_op[b] = column_q[b][12:9];
    assign bank_req_mask[b] = column_q[b][16:13];
    assign bank_req_data[b] = column_q[b][144:17];
    assign bank_req_chk[b] = column_q[b][172:145];
    assign bank_req_psn[b] = column_q[b][176:173];
    assign bank_req_tag[b] = column_q[b][182:177];
    assign bank_req_grp[b] = column_q[b][187:183];
    assign bank_req_port[b] = column_q[b][189:188];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_req_valid <= 8'h00;
    else
      bank_req_valid <= bank_load;
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      for (int b = 0; b < 8; b++)
        assert ((hit[b] & (hit[b] - 4'd1)) == 4'b0000);
    end
  end

endmodule
