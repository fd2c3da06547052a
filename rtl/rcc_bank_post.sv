// Bank post engine: job buffer, ring memories, ring reads with SEC-DED correction, and credits.
module rcc_bank_post
  import rcc_pkg::*;
#(
  parameter int JOB_INDEX_W = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // JOBS
  input  logic                                  job_push,
  input  logic [LOCAL_QUEUE_W+SEQ_W+SLOT_W:0]   job_data,
  output logic [JOB_INDEX_W:0]                  job_level,

  // RING WRITE PORTS
  input  logic [3:0]                            ring_write_enable,
  input  logic [3:0][6:0]                       ring_write_addr,
  input  logic [3:0][CODE_W-1:0]                ring_write_data,

  // RING READ OF THIS CYCLE
  output logic                                  read_valid,
  output logic [LOCAL_QUEUE_W-1:0]              read_queue,
  output logic [SEQ_W-1:0]                      read_seq,

  // COMPLETIONS
  output logic                                  cpl_valid,
  output logic [LOCAL_QUEUE_W-1:0]              cpl_queue,
  output logic [SEQ_W-1:0]                      cpl_seq,
  output logic [SUMMARY_W-1:0]                  cpl_summary,
  output logic                                  cpl_error,
  input  logic                                  cpl_credit,

  // COUNTS
  output logic                                  stat_ecc_corrected,
  output logic                                  stat_ecc_uncorrectable,
  output logic                                  stat_lost
);

  localparam int JOB_W = LOCAL_QUEUE_W + SEQ_W + SLOT_W + 1;
  localparam int CREDIT_W = 3;

  // JOB BUFFER
  logic [JOB_W-1:0]              job_head;
  logic                          job_ready;
  logic                          job_pop;
  logic [LOCAL_QUEUE_W-1:0]      job_queue;
  logic [SEQ_W-1:0]              job_first;
  logic [SLOT_W-1:0]             job_end_low;
  logic                          job_lost;
  logic [SLOT_W-1:0]             job_left;

  // ENGINE
  logic                          engine_active_q;
  logic [LOCAL_QUEUE_W-1:0]      engine_queue_q;
  logic [SEQ_W-1:0]              engine_seq_q;
  logic [SLOT_W-1:0]             engine_left_q;      // reads still to issue after the current one
  logic [CREDIT_W-1:0]           credit_q;
  logic                          issue;
  logic                          issue_lost;

  // READ PIPELINE
  logic [3:0]                    ring_read_enable;
  logic [6:0]                    ring_read_addr;
  logic [3:0][CODE_W-1:0]        ring_read_data;
  logic                          fetch_valid_q;
  logic [LOCAL_QUEUE_W-1:0]      fetch_queue_q;
  logic [SEQ_W-1:0]              fetch_seq_q;
  logic                          fetch_lost_q;
  logic                          data_valid_q;
  logic [LOCAL_QUEUE_W-1:0]      data_queue_q;
  logic [SEQ_W-1:0]              data_seq_q;
  logic                          data_lost_q;
  logic [CODE_W-1:0]             data_code_q;
  logic [SUMMARY_W-1:0]          decoded;
  logic                          decode_corrected;
  logic                          decode_uncorrectable;

  rcc_bank_fifo #(
    .WIDTH   (JOB_W),
    .INDEX_W (JOB_INDEX_W)
  ) u_job_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (job_push),
    .push_data (job_data),
    .pop       (job_pop),
    .head_data (job_head),
    .not_empty (job_ready),
    .level     (job_level)
  );

  assign job_queue = job_head[JOB_W-1:SEQ_W+SLOT_W+1];
  assign job_first = job_head[SEQ_W+SLOT_W:SLOT_W+1];
  assign job_end_low = job_head[SLOT_W:1];
  assign job_lost = job_head[0];

  // A job of sixteen has its end equal to its first slot, and the 4-bit difference wraps to 15.
  assign job_left = job_end_low - job_first[SLOT_W-1:0] - 1'b1;

  // ISSUE
  // The first read of a job goes straight from the buffer head; the engine holds the rest.
  assign issue = (credit_q != '0) & (engine_active_q | job_ready);
  assign job_pop = issue & ~engine_active_q;
  assign read_valid = issue;
  assign read_queue = engine_active_q ? engine_queue_q : job_queue;
  assign read_seq = engine_active_q ? engine_seq_q : job_first;
  assign issue_lost = ~engine_active_q & job_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active_q <= 1'b0;
      engine_queue_q <= '0;
      engine_seq_q <= '0;
      engine_left_q <= '0;
    end else if (issue) begin
      if (engine_active_q) begin
        engine_seq_q <= engine_seq_q + 1'b1;
        engine_left_q <= engine_left_q - 1'b1;
        if (engine_left_q == SLOT_W'(1)) begin
          engine_active_q <= 1'b0;
        end
      end else if (job_left != '0) begin
        engine_active_q <= 1'b1;
        engine_queue_q <= job_queue;
        engine_seq_q <= job_first + 1'b1;
        engine_left_q <= job_left;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(ARB_DEPTH);
    end else begin
      credit_q <= credit_q - CREDIT_W'(issue) + CREDIT_W'(cpl_credit);
    end
  end

  // RING MEMORIES
  assign ring_read_addr = {read_queue, read_seq[3:2]};

  for (genvar ram = 0; ram < 4; ram++) begin : g_ring
    assign ring_read_enable[ram] = issue & (read_seq[1:0] == 2'(ram));

    rcc_ring_ram u_ring_ram (
      .clk          (clk),
      .read_enable  (ring_read_enable[ram]),
      .read_addr    (ring_read_addr),
      .read_data    (ring_read_data[ram]),
      .write_enable (ring_write_enable[ram]),
      .write_addr   (ring_write_addr[ram]),
      .write_data   (ring_write_data[ram])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_queue_q <= '0;
      fetch_seq_q <= '0;
      fetch_lost_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_queue_q <= '0;
      data_seq_q <= '0;
      data_lost_q <= 1'b0;
      data_code_q <= '0;
    end else begin
      fetch_valid_q <= issue;
      fetch_queue_q <= read_queue;
      fetch_seq_q <= read_seq;
      fetch_lost_q <= issue_lost;
      data_valid_q <= fetch_valid_q;
      data_queue_q <= fetch_queue_q;
      data_seq_q <= fetch_seq_q;
      data_lost_q <= fetch_lost_q;
      data_code_q <= ring_read_data[fetch_seq_q[1:0]];
    end
  end

  // CORRECTION
  rcc_secded_decode u_decode (
    .code          (data_code_q),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // OUTPUT REGISTER
  // A lost completion ignores whatever word its read returned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_queue <= '0;
      cpl_seq <= '0;
      cpl_summary <= '0;
      cpl_error <= 1'b0;
      stat_ecc_corrected <= 1'b0;
      stat_ecc_uncorrectable <= 1'b0;
      stat_lost <= 1'b0;
    end else begin
      cpl_valid <= data_valid_q;
      cpl_queue <= data_queue_q;
      cpl_seq <= data_seq_q;
      cpl_summary <= data_lost_q ? '0 : decoded;
      cpl_error <= data_lost_q | decode_uncorrectable;
      stat_ecc_corrected <= data_valid_q & ~data_lost_q & decode_corrected;
      stat_ecc_uncorrectable <= data_valid_q & ~data_lost_q & decode_uncorrectable;
      stat_lost <= data_valid_q & data_lost_q;
    end
  end

endmodule
