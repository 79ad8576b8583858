// ============================================================================
// pfom.sv  Pondweed-OM top level
// ============================================================================

module pfom
  import pfom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_ready,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizer
  logic rst_sync_n;

  pfom_rstsync u_rstsync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Packet front end
  logic        frame_start;
  logic [15:0] frame_tag;
  logic [9:0]  frame_center_x;
  logic [9:0]  frame_center_y;
  logic [5:0]  frame_radius_step;
  logic [15:0] frame_threshold;
  logic        frame_write_valid;
  logic [8:0]  frame_write_address;
  logic [63:0] frame_write_data;
  logic        frame_write_last;
  logic        frame_free;
  logic        template_write_valid;
  logic [6:0]  template_write_index;
  logic [5:0]  template_write_word;
  logic [63:0] template_write_data;
  logic        template_write_ready;
  logic        correlate_done;

  pfom_rx u_rx (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .rx_valid             (rx_valid),
    .rx_data              (rx_data),
    .rx_ready             (rx_ready),
    .frame_start          (frame_start),
    .frame_tag            (frame_tag),
    .frame_center_x       (frame_center_x),
    .frame_center_y       (frame_center_y),
    .frame_radius_step    (frame_radius_step),
    .frame_threshold      (frame_threshold),
    .frame_write_valid    (frame_write_valid),
    .frame_write_address  (frame_write_address),
    .frame_write_data     (frame_write_data),
    .frame_write_last     (frame_write_last),
    .frame_free           (frame_free),
    .template_write_valid (template_write_valid),
    .template_write_index (template_write_index),
    .template_write_word  (template_write_word),
    .template_write_data  (template_write_data),
    .template_write_ready (template_write_ready),
    .correlate_done       (correlate_done)
  );

  // Frame store
  logic        frame_full;
  logic [15:0] full_tag;
  logic [9:0]  full_center_x;
  logic [9:0]  full_center_y;
  logic [5:0]  full_radius_step;
  logic [15:0] full_threshold;
  logic        frame_read_valid;
  logic [8:0]  frame_read_address;
  logic [63:0] frame_read_data;
  logic        frame_release;

  pfom_frame u_frame (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_mode           (scan_mode),
    .frame_start         (frame_start),
    .frame_tag           (frame_tag),
    .frame_center_x      (frame_center_x),
    .frame_center_y      (frame_center_y),
    .frame_radius_step   (frame_radius_step),
    .frame_threshold     (frame_threshold),
    .frame_write_valid   (frame_write_valid),
    .frame_write_address (frame_write_address),
    .frame_write_data    (frame_write_data),
    .frame_write_last    (frame_write_last),
    .frame_free          (frame_free),
    .frame_full          (frame_full),
    .full_tag            (full_tag),
    .full_center_x       (full_center_x),
    .full_center_y       (full_center_y),
    .full_radius_step    (full_radius_step),
    .full_threshold      (full_threshold),
    .frame_read_valid    (frame_read_valid),
    .frame_read_address  (frame_read_address),
    .frame_read_data     (frame_read_data),
    .frame_release       (frame_release)
  );

  // Polar resampler
  logic        sample_valid;
  logic [7:0]  sample_data;
  logic        sample_first;
  logic [31:0] sample_meta;
  logic        sample_ready;

  pfom_polar u_polar (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .frame_full         (frame_full),
    .full_tag           (full_tag),
    .full_center_x      (full_center_x),
    .full_center_y      (full_center_y),
    .full_radius_step   (full_radius_step),
    .full_threshold     (full_threshold),
    .frame_read_valid   (frame_read_valid),
    .frame_read_address (frame_read_address),
    .frame_read_data    (frame_read_data),
    .frame_release      (frame_release),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_first       (sample_first),
    .sample_meta        (sample_meta),
    .sample_ready       (sample_ready)
  );

  // Angular transform
  logic        spectrum_begin;
  logic [31:0] spectrum_meta;
  logic        spectrum_wait;
  logic        spectrum_write_valid;
  logic [5:0]  spectrum_write_address;
  logic [63:0] spectrum_write_data;
  logic        exponent_write_valid;
  logic [3:0]  exponent_write_radius;
  logic [1:0]  exponent_write_value;
  logic        spectrum_done;
  logic        spectrum_free;

  pfom_angft u_angft (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .scan_mode              (scan_mode),
    .sample_valid           (sample_valid),
    .sample_data            (sample_data),
    .sample_first           (sample_first),
    .sample_meta            (sample_meta),
    .sample_ready           (sample_ready),
    .spectrum_begin         (spectrum_begin),
    .spectrum_meta          (spectrum_meta),
    .spectrum_wait          (spectrum_wait),
    .spectrum_write_valid   (spectrum_write_valid),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .exponent_write_valid   (exponent_write_valid),
    .exponent_write_radius  (exponent_write_radius),
    .exponent_write_value   (exponent_write_value),
    .spectrum_done          (spectrum_done),
    .spectrum_free          (spectrum_free)
  );

  // Spectrum store and broadcast sequencer
  logic        correlate_start;
  logic [31:0] correlate_meta;
  logic        record_sent;
  logic        bc_valid;
  logic        bc_write;
  logic [3:0]  bc_sel;
  logic [3:0]  bc_drain;
  logic [10:0] bc_addr;
  logic [63:0] bc_data;
  logic [1:0]  bc_exp;

  pfom_spec u_spec (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .scan_mode              (scan_mode),
    .spectrum_begin         (spectrum_begin),
    .spectrum_meta          (spectrum_meta),
    .spectrum_wait          (spectrum_wait),
    .spectrum_write_valid   (spectrum_write_valid),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .exponent_write_valid   (exponent_write_valid),
    .exponent_write_radius  (exponent_write_radius),
    .exponent_write_value   (exponent_write_value),
    .spectrum_done          (spectrum_done),
    .spectrum_free          (spectrum_free),
    .template_write_valid   (template_write_valid),
    .template_write_index   (template_write_index),
    .template_write_word    (template_write_word),
    .template_write_data    (template_write_data),
    .template_write_ready   (template_write_ready),
    .correlate_start        (correlate_start),
    .correlate_meta         (correlate_meta),
    .correlate_done         (correlate_done),
    .record_sent            (record_sent),
    .bc_valid               (bc_valid),
    .bc_write               (bc_write),
    .bc_sel                 (bc_sel),
    .bc_drain               (bc_drain),
    .bc_addr                (bc_addr),
    .bc_data                (bc_data),
    .bc_exp                 (bc_exp)
  );

  // Correlation partitions, chained west to east
  logic         east_valid [0:PARTITIONS];
  logic         east_write [0:PARTITIONS];
  logic [3:0]   east_sel   [0:PARTITIONS];
  logic [3:0]   east_drain [0:PARTITIONS];
  logic [10:0]  east_addr  [0:PARTITIONS];
  logic [63:0]  east_data  [0:PARTITIONS];
  logic [1:0]   east_exp   [0:PARTITIONS];
  logic [7:0]   east_scan  [0:PARTITIONS];
  logic [3:0]   return_valid [0:PARTITIONS];
  logic [159:0] return_data  [0:PARTITIONS];
  logic [3:0]   return_flag  [0:PARTITIONS];

  assign east_valid[0] = bc_valid;
  assign east_write[0] = bc_write;
  assign east_sel[0]   = bc_sel;
  assign east_drain[0] = bc_drain;
  assign east_addr[0]  = bc_addr;
  assign east_data[0]  = bc_data;
  assign east_exp[0]   = bc_exp;
  assign east_scan[0]  = scan_in;

  // Nothing returns from east of P3
  assign return_valid[PARTITIONS] = '0;
  assign return_data[PARTITIONS]  = '0;
  assign return_flag[PARTITIONS]  = '0;

  pfom_corr u_corr0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (east_scan[0]),
    .scan_out   (east_scan[1]),
    .bc_valid_i (east_valid[0]),
    .bc_write_i (east_write[0]),
    .bc_sel_i   (east_sel[0]),
    .bc_drain_i (east_drain[0]),
    .bc_addr_i  (east_addr[0]),
    .bc_data_i  (east_data[0]),
    .bc_exp_i   (east_exp[0]),
    .bc_valid_o (east_valid[1]),
    .bc_write_o (east_write[1]),
    .bc_sel_o   (east_sel[1]),
    .bc_drain_o (east_drain[1]),
    .bc_addr_o  (east_addr[1]),
    .bc_data_o  (east_data[1]),
    .bc_exp_o   (east_exp[1]),
    .rt_valid_o (return_valid[0]),
    .rt_data_o  (return_data[0]),
    .rt_flag_o  (return_flag[0]),
    .rt_valid_i (return_valid[1][2:0]),
    .rt_data_i  (return_data[1][119:0]),
    .rt_flag_i  (return_flag[1][2:0])
  );

  pfom_corr u_corr1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (east_scan[1]),
    .scan_out   (east_scan[2]),
    .bc_valid_i (east_valid[1]),
    .bc_write_i (east_write[1]),
    .bc_sel_i   (east_sel[1]),
    .bc_drain_i (east_drain[1]),
    .bc_addr_i  (east_addr[1]),
    .bc_data_i  (east_data[1]),
    .bc_exp_i   (east_exp[1]),
    .bc_valid_o (east_valid[2]),
    .bc_write_o (east_write[2]),
    .bc_sel_o   (east_sel[2]),
    .bc_drain_o (east_drain[2]),
    .bc_addr_o  (east_addr[2]),
    .bc_data_o  (east_data[2]),
    .bc_exp_o   (east_exp[2]),
    .rt_valid_o (return_valid[1]),
    .rt_data_o  (return_data[1]),
    .rt_flag_o  (return_flag[1]),
    .rt_valid_i (return_valid[2][2:0]),
    .rt_data_i  (return_data[2][119:0]),
    .rt_flag_i  (return_flag[2][2:0])
  );

  pfom_corr u_corr2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (east_scan[2]),
    .scan_out   (east_scan[3]),
    .bc_valid_i (east_valid[2]),
    .bc_write_i (east_write[2]),
    .bc_sel_i   (east_sel[2]),
    .bc_drain_i (east_drain[2]),
    .bc_addr_i  (east_addr[2]),
    .bc_data_i  (east_data[2]),
    .bc_exp_i   (east_exp[2]),
    .bc_valid_o (east_valid[3]),
    .bc_write_o (east_write[3]),
    .bc_sel_o   (east_sel[3]),
    .bc_drain_o (east_drain[3]),
    .bc_addr_o  (east_addr[3]),
    .bc_data_o  (east_data[3]),
    .bc_exp_o   (east_exp[3]),
    .rt_valid_o (return_valid[2]),
    .rt_data_o  (return_data[2]),
    .rt_flag_o  (return_flag[2]),
    .rt_valid_i (return_valid[3][2:0]),
    .rt_data_i  (return_data[3][119:0]),
    .rt_flag_i  (return_flag[3][2:0])
  );

  pfom_corr u_corr3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (east_scan[3]),
    .scan_out   (east_scan[4]),
    .bc_valid_i (east_valid[3]),
    .bc_write_i (east_write[3]),
    .bc_sel_i   (east_sel[3]),
    .bc_drain_i (east_drain[3]),
    .bc_addr_i  (east_addr[3]),
    .bc_data_i  (east_data[3]),
    .bc_exp_i   (east_exp[3]),
    .bc_valid_o (east_valid[4]),
    .bc_write_o (east_write[4]),
    .bc_sel_o   (east_sel[4]),
    .bc_drain_o (east_drain[4]),
    .bc_addr_o  (east_addr[4]),
    .bc_data_o  (east_data[4]),
    .bc_exp_o   (east_exp[4]),
    .rt_valid_o (return_valid[3]),
    .rt_data_o  (return_data[3]),
    .rt_flag_o  (return_flag[3]),
    .rt_valid_i (return_valid[4][2:0]),
    .rt_data_i  (return_data[4][119:0]),
    .rt_flag_i  (return_flag[4][2:0])
  );

  assign scan_out = east_scan[PARTITIONS];

  // Inverse transform
  logic              sum_valid;
  logic [3:0]        sum_group;
  logic              sum_odd;
  logic              sum_swap;
  logic [5:0][25:0]  sum_value;
  logic              sum_flag;

  pfom_ift u_ift (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_mode (scan_mode),
    .rt_valid  (return_valid[0]),
    .rt_data   (return_data[0]),
    .rt_flag   (return_flag[0]),
    .sum_valid (sum_valid),
    .sum_group (sum_group),
    .sum_odd   (sum_odd),
    .sum_swap  (sum_swap),
    .sum_value (sum_value),
    .sum_flag  (sum_flag)
  );

  // Peak search
  logic        peak_valid;
  logic [6:0]  peak_template;
  logic [28:0] peak_score;
  logic [9:0]  peak_angle;
  logic        peak_flag;
  logic        peak_last;

  pfom_peak u_peak (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .sum_valid     (sum_valid),
    .sum_group     (sum_group),
    .sum_odd       (sum_odd),
    .sum_swap      (sum_swap),
    .sum_value     (sum_value),
    .sum_flag      (sum_flag),
    .peak_valid    (peak_valid),
    .peak_template (peak_template),
    .peak_score    (peak_score),
    .peak_angle    (peak_angle),
    .peak_flag     (peak_flag),
    .peak_last     (peak_last)
  );

  // Top-4 ranking
  logic             record_valid;
  logic             record_take;
  logic [15:0]      rank_threshold;
  logic [3:0][1:0]  record_order;
  logic [3:0]       record_slot_valid;
  logic [3:0]       record_slot_flag;
  logic [3:0][6:0]  record_slot_template;
  logic [3:0][9:0]  record_slot_angle;
  logic [3:0][27:0] record_slot_score;

  pfom_rank u_rank (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .scan_mode             (scan_mode),
    .rank_threshold        (rank_threshold),
    .peak_valid            (peak_valid),
    .peak_template         (peak_template),
    .peak_score            (peak_score),
    .peak_angle            (peak_angle),
    .peak_flag             (peak_flag),
    .peak_last             (peak_last),
    .record_valid          (record_valid),
    .record_take           (record_take),
    .record_order          (record_order),
    .record_slot_valid     (record_slot_valid),
    .record_slot_flag      (record_slot_flag),
    .record_slot_template  (record_slot_template),
    .record_slot_angle     (record_slot_angle),
    .record_slot_score     (record_slot_score)
  );

  // Result stream
  pfom_tx u_tx (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .scan_mode             (scan_mode),
    .correlate_start       (correlate_start),
    .correlate_meta        (correlate_meta),
    .rank_threshold        (rank_threshold),
    .record_valid          (record_valid),
    .record_take           (record_take),
    .record_order          (record_order),
    .record_slot_valid     (record_slot_valid),
    .record_slot_flag      (record_slot_flag),
    .record_slot_template  (record_slot_template),
    .record_slot_angle     (record_slot_angle),
    .record_slot_score     (record_slot_score),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_ready             (res_ready),
    .record_sent           (record_sent)
  );

endmodule
