// AVC-to-HEVC intra mode mapper and sample-adaptive-offset decision block.
module intra_sao #(
    parameter int LANES = 16
) (
    // CLOCKS AND RESETS
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // SOURCE SAMPLES
    input  logic         src_valid,
    output logic         src_ready,
    input  logic [159:0] src_data,
    input  logic         src_last,

    // DECODED MODES
    input  logic         mode_valid,
    output logic         mode_ready,
    input  logic [63:0]  mode_data,

    // TRANSFORM LINK
    output logic         xfm_res_valid,
    output logic [7:0]   xfm_res_tag,
    output logic [175:0] xfm_res_data,
    input  logic         xfm_rec_valid,
    input  logic [7:0]   xfm_rec_tag,
    input  logic [175:0] xfm_rec_data,

    // DEBLOCKING
    output logic         dbk_valid,
    input  logic         dbk_ready,
    output logic [159:0] dbk_data,
    output logic         dbk_last,

    // ENTROPY CODING
    output logic         ent_valid,
    input  logic         ent_ready,
    output logic [63:0]  ent_data,

    // AHB-LITE
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    // TEST
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [29:0]  scan_in,     // chains 0 to 28 on clk, chain 29 on hclk
    output logic [29:0]  scan_out
);

    // Only whole tiles per cycle (16 lanes) or per two cycles (8 lanes) keep the throughput goal.
    if (LANES != 16 && LANES != 8) begin : g_lanes_check
        $error("intra_sao: LANES must be 16 or 8");
    end

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

    // RESETS
    logic rst_n_synced;
    logic core_reset;
    logic ahb_reset;

    sync_2ff u_rst_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (rst_n_synced)
    );

    assign core_reset = test_mode ? !rst_n : !rst_n_synced;
    assign ahb_reset  = !hresetn;

    // CONFIGURATION AND STATUS
    logic        config_ready;
    logic [15:0] config_lambda;
    logic [15:0] config_mode_cost;
    logic        config_sao_luma;
    logic        config_sao_chroma;
    logic [6:0]  config_pic_width;
    logic [7:0]  config_pic_height32;
    logic        tag_error_event;
    logic [7:0]  tag_error_expected;
    logic [7:0]  tag_error_received;
    logic        framing_error_event;
    logic        pass_done;

    // SOURCE STORE
    logic [1:0]   half_free;
    logic         ctu_received;
    logic         store_write_valid;
    logic         store_write_half;
    logic [8:0]   store_write_tile;
    logic [159:0] store_write_data;
    logic         source_read_a_valid;
    logic         source_read_a_half;
    logic [8:0]   source_read_a_tile;
    logic [159:0] source_read_a_data;
    logic         source_read_b_valid;
    logic         source_read_b_half;
    logic [8:0]   source_read_b_tile;
    logic [159:0] source_read_b_data;

    // MODE STORE
    logic        modes_received;
    logic        modes_released;
    logic        mode_ram_write_enable;
    logic [5:0]  mode_ram_write_address;
    logic [63:0] mode_ram_write_data;
    logic        mode_ram_read_enable;
    logic [5:0]  mode_ram_read_address;
    logic [63:0] mode_ram_read_data;

    // PREDICTION LOOP
    logic         ctu_start;
    logic [6:0]   ctu_x;
    logic [6:0]   ctu_y;
    logic [6:0]   ctu_pic_width;
    logic         ctu_short;
    logic         build_valid;
    logic [1:0]   build_component;
    logic [3:0]   build_x;
    logic [3:0]   build_y;
    logic [1:0]   build_size;
    logic         beat_valid;
    logic [1:0]   beat_component;
    logic [5:0]   beat_mode;
    logic [5:0]   beat_tile;
    logic         pred_valid;
    logic [159:0] pred_data;
    logic         recon_valid;
    logic [1:0]   recon_component;
    logic [3:0]   recon_x;
    logic [3:0]   recon_y;
    logic [159:0] recon_data;
    logic [9:0]   corner_luma;
    logic [9:0]   corner_cb;
    logic [9:0]   corner_cr;
    logic         recon_write_valid;
    logic         recon_write_half;
    logic [8:0]   recon_write_tile;
    logic [159:0] recon_write_data;

    // ROW BUFFER
    logic        prefetch_a_valid;
    logic [6:0]  prefetch_a_column;
    logic [4:0]  prefetch_a_word;
    logic [63:0] prefetch_a_data;
    logic        prefetch_b_valid;
    logic [6:0]  prefetch_b_column;
    logic [4:0]  prefetch_b_word;
    logic [63:0] prefetch_b_data;
    logic        rowbuf_op_valid;
    logic        rowbuf_op_write;
    logic [6:0]  rowbuf_op_column;
    logic [4:0]  rowbuf_op_word;
    logic [63:0] rowbuf_op_write_data;
    logic        rowbuf_op_grant;
    logic [63:0] rowbuf_op_read_data;

    // OFFSET PASS
    logic         ctu_done;
    logic         record_half;
    logic [6:0]   record_ctu_x;
    logic [6:0]   record_ctu_y;
    logic [6:0]   record_pic_width;
    logic         record_short;
    logic [15:0]  record_lambda;
    logic         record_sao_luma;
    logic         record_sao_chroma;
    logic [9:0]   record_corner_luma;
    logic [9:0]   record_corner_cb;
    logic [9:0]   record_corner_cr;
    logic         unit_word_valid;
    logic         unit_word_half;
    logic [13:0]  unit_word_data;
    logic         recon_read_valid;
    logic         recon_read_half;
    logic [8:0]   recon_read_tile;
    logic [159:0] recon_read_data;

    // REGISTERS
    ahb_registers u_ahb_registers (
        .hclk                (hclk),
        .ahb_reset           (ahb_reset),
        .clk                 (clk),
        .core_reset          (core_reset),
        .test_enable         (scan_en),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .ahb_hrdata          (ahb_hrdata),
        .config_ready        (config_ready),
        .config_lambda       (config_lambda),
        .config_mode_cost    (config_mode_cost),
        .config_sao_luma     (config_sao_luma),
        .config_sao_chroma   (config_sao_chroma),
        .config_pic_width    (config_pic_width),
        .config_pic_height32 (config_pic_height32),
        .tag_error_event     (tag_error_event),
        .tag_error_expected  (tag_error_expected),
        .tag_error_received  (tag_error_received),
        .framing_error_event (framing_error_event),
        .ctu_pass_done       (pass_done)
    );

    // INPUTS
    src_input u_src_input (
        .clk                 (clk),
        .reset               (core_reset),
        .config_ready        (config_ready),
        .src_valid           (src_valid),
        .src_ready           (src_ready),
        .src_data            (src_data),
        .src_last            (src_last),
        .half_free           (half_free),
        .store_write_valid   (store_write_valid),
        .store_write_half    (store_write_half),
        .store_write_tile    (store_write_tile),
        .store_write_data    (store_write_data),
        .ctu_received        (ctu_received),
        .framing_error_event (framing_error_event)
    );

    source_store u_source_store (
        .clk          (clk),
        .reset        (core_reset),
        .write_valid  (store_write_valid),
        .write_half   (store_write_half),
        .write_tile   (store_write_tile),
        .write_data   (store_write_data),
        .read_a_valid (source_read_a_valid),
        .read_a_half  (source_read_a_half),
        .read_a_tile  (source_read_a_tile),
        .read_a_data  (source_read_a_data),
        .read_b_valid (source_read_b_valid),
        .read_b_half  (source_read_b_half),
        .read_b_tile  (source_read_b_tile),
        .read_b_data  (source_read_b_data)
    );

    mode_input u_mode_input (
        .clk                (clk),
        .reset              (core_reset),
        .config_ready       (config_ready),
        .mode_valid         (mode_valid),
        .mode_ready         (mode_ready),
        .mode_data          (mode_data),
        .ram_write_enable   (mode_ram_write_enable),
        .ram_write_address  (mode_ram_write_address),
        .ram_write_data     (mode_ram_write_data),
        .modes_received     (modes_received),
        .modes_released     (modes_released)
    );

    regfile_64x64 u_mode_ram (
        .clk           (clk),
        .write_enable  (mode_ram_write_enable),
        .write_address (mode_ram_write_address),
        .write_data    (mode_ram_write_data),
        .read_enable   (mode_ram_read_enable),
        .read_address  (mode_ram_read_address),
        .read_data     (mode_ram_read_data)
    );

    // PREDICTION LOOP
    logic        units_ready;
    logic        unit_advance;
    logic        unit_valid;
    logic [2:0]  unit_x8;
    logic [2:0]  unit_y8;
    logic [1:0]  unit_size;
    logic        unit_two_candidates;
    logic [23:0] unit_candidates;
    logic        next_valid;
    logic [2:0]  next_x8;
    logic [2:0]  next_y8;

    mode_mapper u_mode_mapper (
        .clk                 (clk),
        .reset               (core_reset),
        .ram_read_enable     (mode_ram_read_enable),
        .ram_read_address    (mode_ram_read_address),
        .ram_read_data       (mode_ram_read_data),
        .modes_received      (modes_received),
        .modes_released      (modes_released),
        .ctu_start           (ctu_start),
        .units_ready         (units_ready),
        .unit_advance        (unit_advance),
        .unit_valid          (unit_valid),
        .unit_x8             (unit_x8),
        .unit_y8             (unit_y8),
        .unit_size           (unit_size),
        .unit_two_candidates (unit_two_candidates),
        .unit_candidates     (unit_candidates),
        .next_valid          (next_valid),
        .next_x8             (next_x8),
        .next_y8             (next_y8)
    );

    unit_scheduler u_unit_scheduler (
        .clk                   (clk),
        .reset                 (core_reset),
        .test_enable           (scan_en),
        .config_ready          (config_ready),
        .config_lambda         (config_lambda),
        .config_mode_cost      (config_mode_cost),
        .config_sao_luma       (config_sao_luma),
        .config_sao_chroma     (config_sao_chroma),
        .config_pic_width      (config_pic_width),
        .config_pic_height32   (config_pic_height32),
        .ctu_received          (ctu_received),
        .half_free             (half_free),
        .pass_done             (pass_done),
        .units_ready           (units_ready),
        .unit_advance          (unit_advance),
        .unit_valid            (unit_valid),
        .unit_x8               (unit_x8),
        .unit_y8               (unit_y8),
        .unit_size             (unit_size),
        .unit_two_candidates   (unit_two_candidates),
        .unit_candidates       (unit_candidates),
        .next_valid            (next_valid),
        .next_x8               (next_x8),
        .next_y8               (next_y8),
        .ctu_start             (ctu_start),
        .ctu_x                 (ctu_x),
        .ctu_y                 (ctu_y),
        .ctu_pic_width         (ctu_pic_width),
        .ctu_short             (ctu_short),
        .build_valid           (build_valid),
        .build_component       (build_component),
        .build_x               (build_x),
        .build_y               (build_y),
        .build_size            (build_size),
        .beat_valid            (beat_valid),
        .beat_component        (beat_component),
        .beat_mode             (beat_mode),
        .beat_tile             (beat_tile),
        .pred_valid            (pred_valid),
        .pred_data             (pred_data),
        .source_read_valid     (source_read_a_valid),
        .source_read_half      (source_read_a_half),
        .source_read_tile      (source_read_a_tile),
        .source_read_data      (source_read_a_data),
        .xfm_res_valid         (xfm_res_valid),
        .xfm_res_tag           (xfm_res_tag),
        .xfm_res_data          (xfm_res_data),
        .xfm_rec_valid         (xfm_rec_valid),
        .xfm_rec_tag           (xfm_rec_tag),
        .xfm_rec_data          (xfm_rec_data),
        .recon_valid           (recon_valid),
        .recon_component       (recon_component),
        .recon_x               (recon_x),
        .recon_y               (recon_y),
        .recon_data            (recon_data),
        .recon_write_valid     (recon_write_valid),
        .recon_write_half      (recon_write_half),
        .recon_write_tile      (recon_write_tile),
        .recon_write_data      (recon_write_data),
        .tag_error_event       (tag_error_event),
        .tag_error_expected    (tag_error_expected),
        .tag_error_received    (tag_error_received),
        .corner_luma           (corner_luma),
        .corner_cb             (corner_cb),
        .corner_cr             (corner_cr),
        .ctu_done              (ctu_done),
        .record_half           (record_half),
        .record_ctu_x          (record_ctu_x),
        .record_ctu_y          (record_ctu_y),
        .record_pic_width      (record_pic_width),
        .record_short          (record_short),
        .record_lambda         (record_lambda),
        .record_sao_luma       (record_sao_luma),
        .record_sao_chroma     (record_sao_chroma),
        .record_corner_luma    (record_corner_luma),
        .record_corner_cb      (record_corner_cb),
        .record_corner_cr      (record_corner_cr),
        .unit_word_valid       (unit_word_valid),
        .unit_word_half        (unit_word_half),
        .unit_word_data        (unit_word_data)
    );

    reference_builder u_reference_builder (
        .clk               (clk),
        .reset             (core_reset),
        .test_enable       (scan_en),
        .ctu_start         (ctu_start),
        .ctu_x             (ctu_x),
        .ctu_y             (ctu_y),
        .ctu_pic_width     (ctu_pic_width),
        .ctu_short         (ctu_short),
        .prefetch_a_valid  (prefetch_a_valid),
        .prefetch_a_column (prefetch_a_column),
        .prefetch_a_word   (prefetch_a_word),
        .prefetch_a_data   (prefetch_a_data),
        .prefetch_b_valid  (prefetch_b_valid),
        .prefetch_b_column (prefetch_b_column),
        .prefetch_b_word   (prefetch_b_word),
        .prefetch_b_data   (prefetch_b_data),
        .recon_valid       (recon_valid),
        .recon_component   (recon_component),
        .recon_x           (recon_x),
        .recon_y           (recon_y),
        .recon_data        (recon_data),
        .build_valid       (build_valid),
        .build_component   (build_component),
        .build_x           (build_x),
        .build_y           (build_y),
        .build_size        (build_size),
        .beat_valid        (beat_valid),
        .beat_component    (beat_component),
        .beat_mode         (beat_mode),
        .beat_tile         (beat_tile),
        .pred_valid        (pred_valid),
        .pred_data         (pred_data),
        .corner_luma       (corner_luma),
        .corner_cb         (corner_cb),
        .corner_cr         (corner_cr)
    );

    // STORES
    recon_store_access u_recon_store_access (
        .clk         (clk),
        .reset       (core_reset),
        .write_valid (recon_write_valid),
        .write_half  (recon_write_half),
        .write_tile  (recon_write_tile),
        .write_data  (recon_write_data),
        .read_valid  (recon_read_valid),
        .read_half   (recon_read_half),
        .read_tile   (recon_read_tile),
        .read_data   (recon_read_data)
    );

    row_buffer_access u_row_buffer_access (
        .clk               (clk),
        .reset             (core_reset),
        .prefetch_a_valid  (prefetch_a_valid),
        .prefetch_a_column (prefetch_a_column),
        .prefetch_a_word   (prefetch_a_word),
        .prefetch_a_data   (prefetch_a_data),
        .prefetch_b_valid  (prefetch_b_valid),
        .prefetch_b_column (prefetch_b_column),
        .prefetch_b_word   (prefetch_b_word),
        .prefetch_b_data   (prefetch_b_data),
        .op_valid          (rowbuf_op_valid),
        .op_write          (rowbuf_op_write),
        .op_column         (rowbuf_op_column),
        .op_word           (rowbuf_op_word),
        .op_write_data     (rowbuf_op_write_data),
        .op_grant          (rowbuf_op_grant),
        .op_read_data      (rowbuf_op_read_data)
    );

    // OFFSET PASS AND DECISION
    logic         pass_start;
    logic         pass_half;
    logic         tile_credit;
    logic         tile_issue;
    logic         tile_push;
    logic         tile_last;
    logic         stats_valid;
    logic [1:0]   stats_component;
    logic [4:0]   stats_index;
    logic         stats_is_band;
    logic [12:0]  stats_count;
    logic [22:0]  stats_sum;
    logic         decision_ready;
    logic         decision_valid;
    logic [63:0]  decision_word0;
    logic [63:0]  decision_word1;

    sao_statistics u_sao_statistics (
        .clk                  (clk),
        .reset                (core_reset),
        .test_enable          (scan_en),
        .ctu_done             (ctu_done),
        .record_half          (record_half),
        .record_ctu_x         (record_ctu_x),
        .record_ctu_y         (record_ctu_y),
        .record_pic_width     (record_pic_width),
        .record_short         (record_short),
        .record_corner_luma   (record_corner_luma),
        .record_corner_cb     (record_corner_cb),
        .record_corner_cr     (record_corner_cr),
        .pass_done            (pass_done),
        .pass_start           (pass_start),
        .pass_half            (pass_half),
        .recon_read_valid     (recon_read_valid),
        .recon_read_half      (recon_read_half),
        .recon_read_tile      (recon_read_tile),
        .recon_read_data      (recon_read_data),
        .source_read_valid    (source_read_b_valid),
        .source_read_half     (source_read_b_half),
        .source_read_tile     (source_read_b_tile),
        .source_read_data     (source_read_b_data),
        .rowbuf_op_valid      (rowbuf_op_valid),
        .rowbuf_op_write      (rowbuf_op_write),
        .rowbuf_op_column     (rowbuf_op_column),
        .rowbuf_op_word       (rowbuf_op_word),
        .rowbuf_op_write_data (rowbuf_op_write_data),
        .rowbuf_op_grant      (rowbuf_op_grant),
        .rowbuf_op_read_data  (rowbuf_op_read_data),
        .tile_credit          (tile_credit),
        .tile_issue           (tile_issue),
        .tile_push            (tile_push),
        .tile_last            (tile_last),
        .stats_valid          (stats_valid),
        .stats_component      (stats_component),
        .stats_index          (stats_index),
        .stats_is_band        (stats_is_band),
        .stats_count          (stats_count),
        .stats_sum            (stats_sum),
        .decision_ready       (decision_ready)
    );

    sao_decision u_sao_decision (
        .clk               (clk),
        .reset             (core_reset),
        .test_enable       (scan_en),
        .ctu_done          (ctu_done),
        .record_ctu_x      (record_ctu_x),
        .record_ctu_y      (record_ctu_y),
        .record_lambda     (record_lambda),
        .record_sao_luma   (record_sao_luma),
        .record_sao_chroma (record_sao_chroma),
        .pass_start        (pass_start),
        .stats_valid       (stats_valid),
        .stats_component   (stats_component),
        .stats_index       (stats_index),
        .stats_is_band     (stats_is_band),
        .stats_count       (stats_count),
        .stats_sum         (stats_sum),
        .decision_ready    (decision_ready),
        .decision_valid    (decision_valid),
        .decision_word0    (decision_word0),
        .decision_word1    (decision_word1)
    );

    output_stage u_output_stage (
        .clk             (clk),
        .reset           (core_reset),
        .test_enable     (scan_en),
        .unit_word_valid (unit_word_valid),
        .unit_word_half  (unit_word_half),
        .unit_word_data  (unit_word_data),
        .pass_start      (pass_start),
        .pass_half       (pass_half),
        .pass_done       (pass_done),
        .tile_issue      (tile_issue),
        .tile_credit     (tile_credit),
        .tile_push       (tile_push),
        .tile_last       (tile_last),
        .tile_data       (recon_read_data),
        .decision_valid  (decision_valid),
        .decision_word0  (decision_word0),
        .decision_word1  (decision_word1),
        .dbk_valid       (dbk_valid),
        .dbk_ready       (dbk_ready),
        .dbk_data        (dbk_data),
        .dbk_last        (dbk_last),
        .ent_valid       (ent_valid),
        .ent_ready       (ent_ready),
        .ent_data        (ent_data)
    );

endmodule
