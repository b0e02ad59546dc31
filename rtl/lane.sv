// One lane: datapath, control, capture read side and the lane's SRAMs
module lane #(
  parameter int MATCH_UNITS = 2
) (
  input  logic        clk_dp,
  input  logic        hclk,
  input  logic        scan_en,
  input  logic        dp_resetn,
  input  logic        hclk_reset,
  input  logic        dp_reset_seen,

  // PHY
  input  logic [55:0] rx_data,
  input  logic        rx_valid,
  output logic [55:0] tx_data,
  output logic        tx_valid,

  // Centre, clk_dp
  input  logic        gen3,
  input  logic        rx_enable,
  input  logic        flush,
  input  logic        register_access,
  input  logic        table_access,
  input  logic        access_write,
  input  logic [10:2] access_address,
  input  logic [31:0] access_write_data,
  input  logic        access_end,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  input  logic        trigger,
  output logic [5:0]  hits,

  // Slave, hclk
  input  logic        arm_clear,
  input  logic        datapath_busy,
  input  logic        capture_read_enable,
  input  logic [8:0]  capture_index,
  input  logic        capture_high,
  output logic        capture_done,
  output logic [31:0] capture_read_data
);

  logic reset;

  logic lane_gen3;
  logic lane_rx_enable;
  logic lane_flush;
  logic align_restart;
  logic [10:0] align_start;
  logic [3:0] lock_count;
  logic [3:0] unlock_count;
  logic inj_start;
  logic inj_stop;
  logic table_read;
  logic [7:0] table_addr;
  logic [63:0] capture_word;
  logic capture_valid;
  logic locked;
  logic [10:0] offset;
  logic inj_busy;
  logic inj_done;
  logic inj_aborted;
  logic inj_overflow;
  logic [15:0] inj_codeword;
  logic count_codeword;
  logic count_bad;
  logic count_event;
  logic [2:0] count_violations;

  logic table_enable;
  logic table_write;
  logic [7:0] table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;

  logic [3:0] bank_write_enable;
  logic [6:0] bank_write_address;
  logic [63:0] bank_write_data;
  logic [3:0] bank_read_enable;
  logic [6:0] bank_read_address;
  logic [3:0][63:0] bank_read_data;

  logic done_dp;
  logic [8:0] window_count;
  logic [8:0] write_pointer;

  // The lane has its own clk_dp reset synchronizer, placed in the lane
  cell_reset_sync #(.STAGES(3)) u_reset_sync (
    .clock   (clk_dp),
    .reset_n (dp_resetn),
    .reset   (reset)
  );

  lane_datapath u_datapath (
    .clk              (clk_dp),
    .rst              (reset),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .gen3             (lane_gen3),
    .rx_enable        (lane_rx_enable),
    .flush            (lane_flush),
    .align_restart    (align_restart),
    .align_start      (align_start),
    .lock_count       (lock_count),
    .unlock_count     (unlock_count),
    .inj_start        (inj_start),
    .inj_stop         (inj_stop),
    .table_read       (table_read),
    .table_addr       (table_addr),
    .table_data       (table_read_data),
    .capture_word     (capture_word),
    .capture_valid    (capture_valid),
    .locked           (locked),
    .offset           (offset),
    .inj_busy         (inj_busy),
    .inj_done         (inj_done),
    .inj_aborted      (inj_aborted),
    .inj_overflow     (inj_overflow),
    .inj_codeword     (inj_codeword),
    .count_codeword   (count_codeword),
    .count_bad        (count_bad),
    .count_event      (count_event),
    .count_violations (count_violations)
  );

  lane_control #(.MATCH_UNITS(MATCH_UNITS)) u_control (
    .clock              (clk_dp),
    .reset              (reset),
    .scan_en            (scan_en),
    .gen3_in            (gen3),
    .rx_enable_in       (rx_enable),
    .flush_in           (flush),
    .register_access    (register_access),
    .table_access       (table_access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_end         (access_end),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_data      (response_data),
    .trigger            (trigger),
    .hits               (hits),
    .gen3               (lane_gen3),
    .rx_enable          (lane_rx_enable),
    .flush              (lane_flush),
    .align_restart      (align_restart),
    .align_start        (align_start),
    .lock_count         (lock_count),
    .unlock_count       (unlock_count),
    .inj_start          (inj_start),
    .inj_stop           (inj_stop),
    .table_read         (table_read),
    .table_addr         (table_addr),
    .capture_word       (capture_word),
    .capture_valid      (capture_valid),
    .locked             (locked),
    .offset             (offset),
    .inj_busy           (inj_busy),
    .inj_done           (inj_done),
    .inj_aborted        (inj_aborted),
    .inj_overflow       (inj_overflow),
    .inj_codeword       (inj_codeword),
    .count_codeword     (count_codeword),
    .count_bad          (count_bad),
    .count_event        (count_event),
    .count_violations   (count_violations),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .capture_done       (done_dp),
    .capture_count      (window_count),
    .capture_pointer    (write_pointer)
  );

  capture_read u_capture_read (
    .clock             (hclk),
    .reset             (hclk_reset),
    .dp_reset_seen     (dp_reset_seen),
    .done_in           (done_dp),
    .count_in          (window_count),
    .pointer_in        (write_pointer),
    .arm_clear         (arm_clear),
    .datapath_busy     (datapath_busy),
    .read_enable       (capture_read_enable),
    .read_index        (capture_index),
    .read_high         (capture_high),
    .done              (capture_done),
    .read_data         (capture_read_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data)
  );

  sram_pattern_table u_pattern_table (
    .clock      (clk_dp),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data),
    .scan_en    (scan_en)
  );

  // Bank b holds ring addresses b, b + 4, ...
  sram_capture_bank u_capture_bank [3:0] (
    .write_clock   (clk_dp),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_clock    (hclk),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .scan_en       (scan_en)
  );

endmodule
