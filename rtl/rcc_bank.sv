// One bank of 32 queues: input registers, update loop, walker, post engine and events.
module rcc_bank
  import rcc_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // ITEM FROM THE CROSSBAR
  input  logic                                   in_valid,
  input  logic [PLANE_W-1:0]                     in_plane,
  input  logic [LOCAL_QUEUE_W-1:0]               in_queue,
  input  logic [SEQ_W-1:0]                       in_seq,
  input  logic [CODE_W-1:0]                      in_code,
  input  logic                                   in_upd_valid,
  input  logic [SEQ_W-1:0]                       in_upd_base,
  input  logic [SLOTS-1:0]                       in_upd_bitmap,
  output logic [UPDATE_SKIDS-1:0]                in_free,

  // COMPLETIONS
  output logic                                   cpl_valid,
  output logic [LOCAL_QUEUE_W-1:0]               cpl_queue,
  output logic [SEQ_W-1:0]                       cpl_seq,
  output logic [SUMMARY_W-1:0]                   cpl_summary,
  output logic                                   cpl_error,
  input  logic                                   cpl_credit,

  // EVENTS
  output logic                                   evt_valid,
  output logic [LOCAL_QUEUE_W-1:0]               evt_queue,
  output logic                                   evt_cause,
  output logic [TICKET_W-1:0]                    evt_ticket,
  input  logic                                   evt_credit,

  // SETTINGS AND COMMANDS
  input  logic [COUNT_W-1:0]                     cfg_threshold,
  input  logic [TIMER_W-1:0]                     cfg_timer,
  input  logic [HOL_W-1:0]                       cfg_hol_limit,
  input  logic                                   force_valid,
  input  logic [LOCAL_QUEUE_W-1:0]               force_queue,
  output logic                                   force_done,
  input  logic                                   inject_valid,
  input  logic [CODE_W-1:0]                      inject_mask,
  output logic                                   inject_done,
  input  logic                                   stall,
  output logic                                   init_done,

  // COUNTS
  output logic [2:0]                             stat_ring_drop,
  output logic [6:0]                             stat_duplicate,
  output logic [6:0]                             stat_refused,
  output logic                                   stat_ecc_corrected,
  output logic                                   stat_ecc_uncorrectable,
  output logic                                   stat_lost
);

  localparam int JOB_INDEX_W = 3;
  localparam int EVENT_INDEX_W = 3;
  localparam int HIGH_W = SEQ_W - SLOT_W;
  localparam int JOB_W = LOCAL_QUEUE_W + SEQ_W + SLOT_W + 1;
  localparam int EVENT_W = LOCAL_QUEUE_W + TICKET_W + 1;

  // RING ACCESS
  logic [3:0]                           ring_write_enable;
  logic [6:0]                           ring_write_addr;
  logic [CODE_W-1:0]                    ring_write_code;
  logic [CODE_W-1:0]                    ring_write_inject;
  logic                                 read_valid;
  logic [LOCAL_QUEUE_W-1:0]             read_queue;
  logic [SEQ_W-1:0]                     read_seq;
  logic [SEQ_W-1:0]                     read_seq_next;

  // UPDATES
  logic [PLANES-1:0]                    upd_ready;
  logic [PLANES-1:0][LOCAL_QUEUE_W-1:0] upd_queue;
  logic [PLANES-1:0][SLOTS-1:0]         upd_slots;
  logic [PLANES-1:0][SLOT_W:0]          upd_arrivals;
  logic [PLANES-1:0][SLOT_W-1:0]        upd_base_low;
  logic [PLANES-1:0][HIGH_W-1:0]        upd_base_high;
  logic [PLANES-1:0]                    upd_take;
  logic                                 ring_drop;
  logic                                 read_collision;

  // WALKER
  logic                                 visit_request;
  logic                                 visit_last;
  logic [LOCAL_QUEUE_W-1:0]             visit_queue;
  logic                                 visit_lost;
  logic                                 visit_lost_first;
  logic                                 visit_force;
  logic                                 visit_taken;
  logic                                 visit_done;
  logic [LOCAL_QUEUE_W-1:0]             visit_done_queue;
  logic                                 visit_waiting;
  logic                                 head_advanced;
  logic                                 visit_forced;

  // JOBS AND EVENTS
  logic [JOB_INDEX_W:0]                 job_level;
  logic                                 job_push;
  logic [JOB_W-1:0]                     job_data;
  logic [EVENT_INDEX_W:0]               event_level;
  logic                                 event_push;
  logic [EVENT_W-1:0]                   event_data;
  logic                                 held_valid;
  logic [TICKET_W-1:0]                  held_ticket;

  rcc_bank_input u_input (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_plane            (in_plane),
    .in_queue            (in_queue),
    .in_seq              (in_seq),
    .in_code             (in_code),
    .in_upd_valid        (in_upd_valid),
    .in_upd_base         (in_upd_base),
    .in_upd_bitmap       (in_upd_bitmap),
    .in_free             (in_free),
    .read_valid          (read_valid),
    .read_queue          (read_queue),
    .read_seq            (read_seq),
    .read_seq_next       (read_seq_next),
    .inject_valid        (inject_valid),
    .inject_mask         (inject_mask),
    .inject_done         (inject_done),
    .ring_write_enable   (ring_write_enable),
    .ring_write_addr     (ring_write_addr),
    .ring_write_code     (ring_write_code),
    .ring_write_inject   (ring_write_inject),
    .upd_ready           (upd_ready),
    .upd_queue           (upd_queue),
    .upd_slots           (upd_slots),
    .upd_arrivals        (upd_arrivals),
    .upd_base_low        (upd_base_low),
    .upd_base_high       (upd_base_high),
    .upd_take            (upd_take),
    .stat_ring_drop      (ring_drop),
    .stat_read_collision (read_collision)
  );

  assign stat_ring_drop = 3'(ring_drop);

  rcc_bank_update #(
    .JOB_INDEX_W   (JOB_INDEX_W),
    .EVENT_INDEX_W (EVENT_INDEX_W)
  ) u_update (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .cfg_threshold        (cfg_threshold),
    .cfg_timer            (cfg_timer),
    .upd_ready            (upd_ready),
    .upd_queue            (upd_queue),
    .upd_slots            (upd_slots),
    .upd_arrivals         (upd_arrivals),
    .upd_base_low         (upd_base_low),
    .upd_base_high        (upd_base_high),
    .upd_take             (upd_take),
    .visit_request        (visit_request),
    .visit_last           (visit_last),
    .visit_queue          (visit_queue),
    .visit_lost           (visit_lost),
    .visit_lost_first     (visit_lost_first),
    .visit_force          (visit_force),
    .visit_taken          (visit_taken),
    .visit_done           (visit_done),
    .visit_done_queue     (visit_done_queue),
    .visit_waiting        (visit_waiting),
    .head_advanced        (head_advanced),
    .visit_forced         (visit_forced),
    .job_level            (job_level),
    .job_push             (job_push),
    .job_data             (job_data),
    .event_level          (event_level),
    .event_push           (event_push),
    .event_data           (event_data),
    .held_valid           (held_valid),
    .held_ticket          (held_ticket),
    .read_collision_count (read_collision),
    .stat_duplicate       (stat_duplicate),
    .stat_refused         (stat_refused),
    .init_done            (init_done)
  );

  rcc_bank_walker u_walker (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .cfg_hol_limit    (cfg_hol_limit),
    .stall            (stall),
    .force_valid      (force_valid),
    .force_queue      (force_queue),
    .force_done       (force_done),
    .visit_request    (visit_request),
    .visit_last       (visit_last),
    .visit_queue      (visit_queue),
    .visit_lost       (visit_lost),
    .visit_lost_first (visit_lost_first),
    .visit_force      (visit_force),
    .visit_taken      (visit_taken),
    .visit_done       (visit_done),
    .visit_done_queue (visit_done_queue),
    .visit_waiting    (visit_waiting),
    .head_advanced    (head_advanced),
    .visit_forced     (visit_forced)
  );

  rcc_bank_post #(
    .JOB_INDEX_W (JOB_INDEX_W)
  ) u_post (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .job_push               (job_push),
    .job_data               (job_data),
    .job_level              (job_level),
    .ring_write_enable      (ring_write_enable),
    .ring_write_addr        (ring_write_addr),
    .ring_write_code        (ring_write_code),
    .ring_write_inject      (ring_write_inject),
    .read_valid             (read_valid),
    .read_queue             (read_queue),
    .read_seq               (read_seq),
    .read_seq_next          (read_seq_next),
    .cpl_valid              (cpl_valid),
    .cpl_queue              (cpl_queue),
    .cpl_seq                (cpl_seq),
    .cpl_summary            (cpl_summary),
    .cpl_error              (cpl_error),
    .cpl_credit             (cpl_credit),
    .stat_ecc_corrected     (stat_ecc_corrected),
    .stat_ecc_uncorrectable (stat_ecc_uncorrectable),
    .stat_lost              (stat_lost)
  );

  rcc_bank_events #(
    .EVENT_INDEX_W (EVENT_INDEX_W)
  ) u_events (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_push  (event_push),
    .event_data  (event_data),
    .event_level (event_level),
    .held_valid  (held_valid),
    .held_ticket (held_ticket),
    .evt_valid   (evt_valid),
    .evt_queue   (evt_queue),
    .evt_cause   (evt_cause),
    .evt_ticket  (evt_ticket),
    .evt_credit  (evt_credit)
  );

endmodule
