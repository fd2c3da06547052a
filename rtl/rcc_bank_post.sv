// Bank post engine: job buffer, ring memories, ring reads with SEC-DED correction, and credits.
module rcc_bank_post
  import rcc_pkg::*;
#(
  parameter int JOB_INDEX_W = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // JOBS
  input  logic                                  job_push,
  input  logic [LOCAL_QUEUE_W+SEQ_W+SLOT_W:0]   job_data,
  output logic [JOB_INDEX_W:0]                  job_level,

  // RING WRITE PORT
  input  logic [3:0]                            ring_write_enable,
  input  logic [6:0]                            ring_write_addr,
  input  logic [CODE_W-1:0]                     ring_write_code,
  input  logic [CODE_W-1:0]                     ring_write_inject,

  // RING READ OF THIS CYCLE
  output logic                                  read_valid,
  output logic [LOCAL_QUEUE_W-1:0]              read_queue,
  output logic [SEQ_W-1:0]                      read_seq,
  output logic [SEQ_W-1:0]                      read_seq_next,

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
  localparam int CREDIT_W = $clog2(ARB_DEPTH + 1);

  // JOB BUFFER
  logic                          job_direct;
  logic                          fifo_push;
  logic [JOB_W-1:0]              fifo_head;
  logic                          fifo_ready;
  logic                          fifo_pop;
  logic [JOB_INDEX_W:0]          fifo_level;

  // ENGINE
  logic                          current_valid_q;
  logic [LOCAL_QUEUE_W-1:0]      current_queue_q;
  logic [SEQ_W-1:0]              current_seq_q;
  logic [SLOT_W-1:0]             current_end_q;      // low bits of the sequence after the job
  logic                          current_lost_q;
  logic                          current_last;
  logic                          current_free;
  logic [CREDIT_W-1:0]           credit_q;
  logic                          issue;
  logic [JOB_W-1:0]              next_job;

  // RING WRITE DATA
  logic [1:0][CODE_W-1:0]        ring_write_data;    // one word a column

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
    .push      (fifo_push),
    .push_data (job_data),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .not_empty (fifo_ready),
    .level     (fifo_level)
  );

  assign job_level = fifo_level;

  // ISSUE
  // The engine register holds the job being read and serves as the head of the buffer: a job
  // that finds the engine free and the buffer empty goes straight in, so every read address
  // comes from a flop.
  assign issue = (credit_q != '0) & current_valid_q;
  assign current_last = (current_seq_q[SLOT_W-1:0] + 1'b1) == current_end_q;
  assign current_free = ~current_valid_q | (issue & current_last);
  assign job_direct = job_push & current_free & ~fifo_ready;
  assign fifo_push = job_push & ~job_direct;
  assign fifo_pop = current_free & fifo_ready;
  assign next_job = fifo_ready ? fifo_head : job_data;

  assign read_valid = issue;
  assign read_queue = current_queue_q;
  assign read_seq = current_seq_q;
  assign read_seq_next = current_seq_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_queue_q <= '0;
      current_seq_q <= '0;
      current_end_q <= '0;
      current_lost_q <= 1'b0;
    end else if (current_free) begin
      current_valid_q <= fifo_ready | job_push;
      if (fifo_ready || job_push) begin
        current_queue_q <= next_job[JOB_W-1:SEQ_W+SLOT_W+1];
        current_seq_q <= next_job[SEQ_W+SLOT_W:SLOT_W+1];
        current_end_q <= next_job[SLOT_W:1];
        current_lost_q <= next_job[0];
      end
    end else if (issue) begin
      current_seq_q <= read_seq_next;
      current_lost_q <= 1'b0;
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

  // RING WRITE DATA
  // Each column of two ring RAMs has its own copy of the write's code word, taken a cycle ahead of the
  // write, so that the write data pins see one XOR behind registers. The west column holds RAMs 0 and 1.
  // The copies need no reset or enable, because a RAM stores a word only in the cycle after a select, which
  // loads the selected code word; in any other cycle they take zero.
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [CODE_W-1:0] write_code_q;

    always_ff @(posedge clk) begin
      write_code_q <= ring_write_code;
    end

    assign ring_write_data[column] = write_code_q ^ ring_write_inject;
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
      .write_addr   (ring_write_addr),
      .write_data   (ring_write_data[ram / 2])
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
      fetch_lost_q <= current_lost_q;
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
