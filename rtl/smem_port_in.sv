module smem_port_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [11:0]  req_addr,
  input  logic [3:0]   req_op,
  input  logic [3:0]   req_mask,
  input  logic [127:0] req_data,
  input  logic [27:0]  req_chk,
  input  logic [3:0]   req_psn,
  input  logic [5:0]   req_tag,
  input  logic [4:0]   req_grp,

  output logic         head_valid,
  output logic [11:0]  head_addr,
  output logic [3:0]   head_op,
  output logic [3:0]   head_mask,
  output logic [127:0] head_data,
  output logic [27:0]  head_chk,
  output logic [3:0]   head_psn,
  output logic [5:0]   head_tag,
  output logic [4:0]   head_grp,
  input  logic         head_pop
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

  localparam int WIDTH = 191;

  logic [1:0]             entry_valid_q;
  logic                   write_ptr_q;
  logic                   read_ptr_q;
  logic                   ready_q;
  logic [1:0][WIDTH-1:0]  entry_q;
  logic [1:0]             entry_load;
  logic [1:0]             entry_clk;
  logic [1:0]             entry_valid_next;
  logic                   push;
  logic [WIDTH-1:0]       head;

  assign req_ready = ready_q & rst_n;
  assign push = req_valid & req_ready;

  // entry state
  always_comb begin
    entry_valid_next = entry_valid_q;
    if (head_pop)
      entry_valid_next[read_ptr_q] = 1'b0;
    if (push)
      entry_valid_next[write_ptr_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 2'b00;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q <= read_ptr_q ^ head_pop;
      ready_q <= entry_valid_next != 2'b11;
    end
  end

  // entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_load[i] = push & (write_ptr_q == i);

    smem_clk_gate u_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [WIDTH-1:0] payload_q;

    always_ff @(posedge entry_clk[i]) begin
      payload_q <= {req_grp, req_tag, req_psn, req_chk, req_data, req_mask, req_op, req_addr};
    end

    assign entry_q[i] = payload_q;
  end

  // head
  assign head_valid = entry_valid_q[read_ptr_q];
  assign head = entry_q[read_ptr_q];
  assign head_addr = head[11:0];
  assign head_op = head[15:12];
  assign head_mask = head[19:16];
  assign head_data = head[147:20];
  assign head_chk = head[175:148];
  assign head_psn = head[179:176];
  assign head_tag = head[185:180];
  assign head_grp = head[190:186];

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(head_pop && !head_valid));
      assert (!(push && entry_valid_q[write_ptr_q]));
    end
  end

endmodule
