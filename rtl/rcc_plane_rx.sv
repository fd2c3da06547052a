// Plane receive side: input register, parity check, credit return and link state.
module rcc_plane_rx
  import rcc_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                plane_valid,
  input  logic [RECORD_W-1:0] plane_data,
  output logic                plane_credit,
  output logic                plane_link_up,
  input  logic                core_stopped,  // core side of the link seen halted
  input  logic                fifo_full,
  input  logic [4:0]          taken_count,   // records the core side has taken, mod 32
  output logic                write_enable,
  output logic [RECORD_W-1:0] write_data     // {parity error, record[79:1]}
);

  logic                halt;
  logic                valid_q;
  logic [RECORD_W-1:0] data_q;
  logic                offered_q;
  logic                link_up_q;
  logic                credit_q;
  logic [4:0]          credit_count;
  logic [4:0]          credit_limit;
  logic                credit_next;

  assign halt = ~rst_n | core_stopped;

  // INPUT REGISTER
  // A record counts only if the link was up in the cycle it was offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      data_q    <= '0;
      offered_q <= 1'b0;
    end else begin
      valid_q   <= plane_valid;
      data_q    <= plane_data;
      offered_q <= link_up_q;
    end
  end

  // PARITY AND FIFO WRITE
  assign write_enable = valid_q & offered_q & ~halt & ~fifo_full;
  assign write_data   = {^data_q, data_q[RECORD_W-1:1]};

  // LINK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= ~core_stopped;
    end
  end

  // CREDIT RETURN
  // Credits issued run FIFO_DEPTH ahead of records taken, so the first
  // FIFO_DEPTH credits after link-up come from the same compare.
  assign credit_limit = taken_count + 5'(FIFO_DEPTH);
  assign credit_next  = link_up_q & ~halt & (credit_count != credit_limit);

  always_ff @(posedge clk) begin
    if (halt) begin
      credit_count <= '0;
      credit_q     <= 1'b0;
    end else begin
      credit_q <= credit_next;
      if (credit_next) begin
        credit_count <= credit_count + 5'd1;
      end
    end
  end

  assign plane_credit  = credit_q;
  assign plane_link_up = link_up_q;

endmodule
