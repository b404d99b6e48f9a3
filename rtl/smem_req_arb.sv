module smem_req_arb (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      head_valid,
  input  logic [3:0][2:0] head_bank,
  input  logic [7:0][3:0] response_grant,
  output logic [3:0]      grant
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

  localparam logic [2:0] PORT_LIMIT = 3'd6;
  localparam logic [2:0] FREE_RESET = 3'd5;

  // free_q counts the slots of a bank that are neither outstanding nor held for an idle port
  logic [7:0][3:0][2:0] outstanding_q;
  logic [7:0][2:0]      free_q;
  logic [7:0][3:0]      first_q;
  logic [7:0][3:0]      win;
  logic [7:0][3:0]      request;
  logic [7:0][3:0]      idle;
  logic [7:0][3:0]      full;
  logic [7:0][3:0]      take;
  logic [7:0][3:0]      give;
  logic [7:0][3:0]      total;
  logic [7:0][2:0]      idle_count;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign idle[b][p] = outstanding_q[b][p] == 3'd0;
      assign full[b][p] = outstanding_q[b][p] == PORT_LIMIT;
      assign request[b][p] = head_valid[p] & (head_bank[p] == b) & (idle[b][p] | (!full[b][p] & (free_q[b] != 3'd0)));
      assign take[b][p] = win[b][p] & !response_grant[b][p] & !idle[b][p];
      assign give[b][p] = response_grant[b][p] & !win[b][p] & (outstanding_q[b][p] != 3'd1);

      always_ff @(posedge clk) begin
        if (!rst_n)
          outstanding_q[b][p] <= 3'd0;
        else
          outstanding_q[b][p] <= outstanding_q[b][p] + {2'b00, win[b][p]} - {2'b00, response_grant[b][p]};
      end

      always_ff @(posedge clk) begin
        if (checking) begin
          assert (outstanding_q[b][p] <= PORT_LIMIT);
          assert (!(response_grant[b][p] && idle[b][p]));
        end
      end
    end

    smem_rr_pick #(
      .WIDTH (4)
    ) u_pick (
      .request (request[b]),
      .first   (first_q[b]),
      .grant   (win[b])
    );

    // ports above the winner go first next time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[b] <= FREE_RESET;
        first_q[b] <= 4'b1111;
      end else begin
        free_q[b] <= free_q[b] - {2'b00, take[b] != 4'b0000} + {2'b00, give[b] != 4'b0000};
        if (win[b] != 4'b0000)
          first_q[b] <= ~((win[b] << 1) - 4'd1);
      end
    end

    // limits
    assign total[b] = {1'b0, outstanding_q[b][0]} + {1'b0, outstanding_q[b][1]} + {1'b0, outstanding_q[b][2]} + {1'b0, outstanding_q[b][3]};
    assign idle_count[b] = {2'b00, idle[b][0]} + {2'b00, idle[b][1]} + {2'b00, idle[b][2]} + {2'b00, idle[b][3]};

    always_ff @(posedge clk) begin
      if (checking) begin
        assert (total[b] <= 4'd9);
        assert ({2'b00, free_q[b]} + {2'b00, idle_count[b]} + {1'b0, total[b]} == 5'd9);
      end
    end
  end

  // each head names one bank, so a port wins at most once
  always_comb begin
    grant = 4'b0000;
    for (int b = 0; b < 8; b++)
      grant = grant | win[b];
  end

endmodule
