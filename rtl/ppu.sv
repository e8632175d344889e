// Eight-channel pulse processor and waveform event buffer.
module ppu #(
    parameter int ENERGY_DEPTH = 16
) (
    // CONVERTER
    input  logic         clk_sample,
    input  logic         rst_sample_n,
    input  logic [111:0] adc_data,

    // EVENT STREAM
    output logic [31:0]  ev_data,
    output logic         ev_valid,
    output logic         ev_last,
    input  logic         ev_ready,

    // TIME AND VALIDATION
    input  logic [47:0]  ts_time,
    input  logic         ext_valid,

    // TRIGGER
    output logic         trig_out,

    // APB
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // TEST
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // RESETS AND TEST

    logic rst_n;
    logic presetn_sync;
    logic test_enable;

    assign test_enable = test_mode || scan_en;

    reset_sync u_reset_sample (
        .clk      (clk_sample),
        .arst_n   (rst_sample_n),
        .test_mode(test_mode),
        .rst_n    (rst_n)
    );

    reset_sync u_reset_apb (
        .clk      (pclk),
        .arst_n   (presetn),
        .test_mode(test_mode),
        .rst_n    (presetn_sync)
    );

    // The chains are stitched by the layout flow, which drives these outputs.
    assign scan_out = '0;

    // REGISTERS

    logic        request;
    logic [9:0]  request_addr;
    logic [31:0] request_wdata;
    logic        request_write;
    logic        acknowledge;
    logic [31:0] acknowledge_rdata;
    logic        acknowledge_error;

    logic [7:0]       cfg_ch_enable;
    logic [4:0]       cfg_trace_len;
    logic [4:0]       cfg_pretrig;
    logic [7:0]       cfg_window;
    logic [3:0]       cfg_min_mult;
    logic             cfg_val_en;
    logic [7:0][15:0] cfg_thresh;
    logic [7:0][1:0]  cfg_fast_len;
    logic [7:0][2:0]  cfg_fast_gap;
    logic [7:0][3:0]  cfg_bl_shift;
    logic [7:0]       cfg_polarity;
    logic [7:0][2:0]  cfg_cfd_delay;
    logic [7:0][1:0]  cfg_cfd_frac;
    logic [7:0][1:0]  cfg_decim;
    logic [7:0][5:0]  cfg_rise;
    logic [7:0][5:0]  cfg_flat;
    logic [7:0][15:0] cfg_decay;

    logic [7:0] cnt_hit;
    logic [7:0] cnt_pileup;
    logic [7:0] cnt_drop;
    logic [7:0] cnt_accept;
    logic [7:0] cnt_reject;
    logic [7:0] st_free_pages;
    logic [7:0] st_events_waiting;
    logic       st_readout_busy;

    ppu_apb u_apb (
        .pclk            (pclk),
        .presetn_sync    (presetn_sync),
        .rst_sample_n_raw(rst_sample_n),
        .test_mode       (test_mode),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .req             (request),
        .req_addr        (request_addr),
        .req_wdata       (request_wdata),
        .req_write       (request_write),
        .ack             (acknowledge),
        .ack_rdata       (acknowledge_rdata),
        .ack_error       (acknowledge_error)
    );

    ppu_regs u_regs (
        .clk              (clk_sample),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .req              (request),
        .req_addr         (request_addr),
        .req_wdata        (request_wdata),
        .req_write        (request_write),
        .ack              (acknowledge),
        .ack_rdata        (acknowledge_rdata),
        .ack_error        (acknowledge_error),
        .cfg_ch_enable    (cfg_ch_enable),
        .cfg_trace_len    (cfg_trace_len),
        .cfg_pretrig      (cfg_pretrig),
        .cfg_window       (cfg_window),
        .cfg_min_mult     (cfg_min_mult),
        .cfg_val_en       (cfg_val_en),
        .cfg_thresh       (cfg_thresh),
        .cfg_fast_len     (cfg_fast_len),
        .cfg_fast_gap     (cfg_fast_gap),
        .cfg_bl_shift     (cfg_bl_shift),
        .cfg_polarity     (cfg_polarity),
        .cfg_cfd_delay    (cfg_cfd_delay),
        .cfg_cfd_frac     (cfg_cfd_frac),
        .cfg_decim        (cfg_decim),
        .cfg_rise         (cfg_rise),
        .cfg_flat         (cfg_flat),
        .cfg_decay        (cfg_decay),
        .cnt_hit          (cnt_hit),
        .cnt_pileup       (cnt_pileup),
        .cnt_drop         (cnt_drop),
        .cnt_accept       (cnt_accept),
        .cnt_reject       (cnt_reject),
        .st_free_pages    (st_free_pages),
        .st_events_waiting(st_events_waiting),
        .st_readout_busy  (st_readout_busy)
    );

    // COINCIDENCE

    logic [1:0]      sample_phase;
    logic [7:0]      trig;
    logic [7:0]      hit_captured;
    logic [47:0]     ts_at_trig;
    logic [7:0]      dec_valid;
    logic [7:0]      dec_accept;
    logic [7:0]      dec_validated;
    logic [7:0][3:0] dec_mult;

    ppu_coinc u_coinc (
        .clk          (clk_sample),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .ts_time      (ts_time),
        .ext_valid    (ext_valid),
        .cfg_window   (cfg_window),
        .cfg_min_mult (cfg_min_mult),
        .cfg_val_en   (cfg_val_en),
        .sample_phase (sample_phase),
        .trig         (trig),
        .hit_captured (hit_captured),
        .ts_at_trig   (ts_at_trig),
        .dec_valid    (dec_valid),
        .dec_accept   (dec_accept),
        .dec_validated(dec_validated),
        .dec_mult     (dec_mult),
        .trig_out     (trig_out)
    );

    // TRACE SETTINGS
    // The channels take the trace settings a cycle after the register file, on the edge at
    // which the page manager's reservation size follows them, so the two never differ.
    logic [4:0] trace_len_q;
    logic [4:0] pretrig_q;

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            trace_len_q <= 5'd4;
            pretrig_q   <= 5'd8;
        end else begin
            trace_len_q <= cfg_trace_len;
            pretrig_q   <= cfg_pretrig;
        end
    end

    // CHANNELS

    logic [7:0]       resv_req;
    logic [7:0][3:0]  resv_pages;
    logic [7:0]       resv_grant;
    logic [7:0][3:0]  unreserve_pages;
    logic [7:0]       alloc_req;
    logic [7:0]       alloc_grant;
    logic [6:0]       alloc_page;
    logic [7:0]       complete_req;
    logic [7:0][6:0]  complete_first;
    logic [7:0][6:0]  complete_last;
    logic [7:0]       complete_ack;
    logic [7:0]       return_req;
    logic [7:0][6:0]  return_first;
    logic [7:0][6:0]  return_last;
    logic [7:0]       return_ack;
    logic [7:0]       wr_valid;
    logic [7:0][2:0]  wr_bank;
    logic [7:0][7:0]  wr_row;
    logic [7:0][31:0] wr_data;
    logic [7:0]       wr_ack;

    for (genvar c = 0; c < 8; c++) begin : g_channel
        ppu_channel #(
            .CHANNEL     (c),
            .ENERGY_DEPTH(ENERGY_DEPTH)
        ) u_channel (
            .clk            (clk_sample),
            .rst_n          (rst_n),
            .test_enable    (test_enable),
            .adc_sample     (adc_data[14 * c +: 14]),
            .cfg_enable     (cfg_ch_enable[c]),
            .cfg_polarity   (cfg_polarity[c]),
            .cfg_thresh     (cfg_thresh[c]),
            .cfg_fast_len   (cfg_fast_len[c]),
            .cfg_fast_gap   (cfg_fast_gap[c]),
            .cfg_bl_shift   (cfg_bl_shift[c]),
            .cfg_cfd_delay  (cfg_cfd_delay[c]),
            .cfg_cfd_frac   (cfg_cfd_frac[c]),
            .cfg_decim      (cfg_decim[c]),
            .cfg_rise       (cfg_rise[c]),
            .cfg_flat       (cfg_flat[c]),
            .cfg_decay      (cfg_decay[c]),
            .cfg_trace_len  (trace_len_q),
            .cfg_pretrig    (pretrig_q),
            .cfg_window     (cfg_window),
            .sample_phase   (sample_phase),
            .trig           (trig[c]),
            .hit_captured   (hit_captured[c]),
            .ts_at_trig     (ts_at_trig),
            .dec_valid      (dec_valid[c]),
            .dec_accept     (dec_accept[c]),
            .dec_validated  (dec_validated[c]),
            .dec_mult       (dec_mult[c]),
            .resv_req       (resv_req[c]),
            .resv_pages     (resv_pages[c]),
            .resv_grant     (resv_grant[c]),
            .alloc_req      (alloc_req[c]),
            .alloc_grant    (alloc_grant[c]),
            .alloc_page     (alloc_page),
            .complete_req   (complete_req[c]),
            .complete_first (complete_first[c]),
            .complete_last  (complete_last[c]),
            .complete_ack   (complete_ack[c]),
            .return_req     (return_req[c]),
            .return_first   (return_first[c]),
            .return_last    (return_last[c]),
            .return_ack     (return_ack[c]),
            .unreserve_pages(unreserve_pages[c]),
            .wr_valid       (wr_valid[c]),
            .wr_bank        (wr_bank[c]),
            .wr_row         (wr_row[c]),
            .wr_data        (wr_data[c]),
            .wr_ack         (wr_ack[c]),
            .cnt_hit        (cnt_hit[c]),
            .cnt_pileup     (cnt_pileup[c]),
            .cnt_drop       (cnt_drop[c]),
            .cnt_accept     (cnt_accept[c]),
            .cnt_reject     (cnt_reject[c])
        );
    end

    // PAGES

    logic       link_needed;
    logic [6:0] link_from;
    logic [6:0] link_page;
    logic [6:0] start_page;
    logic       events_pending;
    logic       completing;
    logic       read_start;
    logic       read_close;
    logic       free_valid;
    logic [6:0] free_page;

    ppu_page_mgr u_page_mgr (
        .clk              (clk_sample),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .cfg_trace_len    (cfg_trace_len),
        .resv_req         (resv_req),
        .resv_pages       (resv_pages),
        .resv_grant       (resv_grant),
        .unreserve_pages  (unreserve_pages),
        .alloc_req        (alloc_req),
        .alloc_grant      (alloc_grant),
        .alloc_page       (alloc_page),
        .complete_req     (complete_req),
        .complete_first   (complete_first),
        .complete_last    (complete_last),
        .complete_ack     (complete_ack),
        .return_req       (return_req),
        .return_first     (return_first),
        .return_last      (return_last),
        .return_ack       (return_ack),
        .link_needed      (link_needed),
        .link_from        (link_from),
        .link_page        (link_page),
        .start_page       (start_page),
        .events_pending   (events_pending),
        .completing       (completing),
        .read_start       (read_start),
        .read_close       (read_close),
        .free_valid       (free_valid),
        .free_page        (free_page),
        .st_free_pages    (st_free_pages),
        .st_events_waiting(st_events_waiting)
    );

    // STORE AND READOUT

    logic [7:0]       rd_en;
    logic [7:0]       rd_row;
    logic [7:0][31:0] rd_capture;

    ppu_store u_store (
        .clk        (clk_sample),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_enable(test_enable),
        .wr_valid   (wr_valid),
        .wr_bank    (wr_bank),
        .wr_row     (wr_row),
        .wr_data    (wr_data),
        .wr_ack     (wr_ack),
        .rd_en      (rd_en),
        .rd_row     (rd_row),
        .rd_capture (rd_capture)
    );

    ppu_readout u_readout (
        .clk            (clk_sample),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .link_needed    (link_needed),
        .link_from      (link_from),
        .link_page      (link_page),
        .start_page     (start_page),
        .events_pending (events_pending),
        .completing     (completing),
        .read_start     (read_start),
        .read_close     (read_close),
        .free_valid     (free_valid),
        .free_page      (free_page),
        .rd_en          (rd_en),
        .rd_row         (rd_row),
        .rd_capture     (rd_capture),
        .ev_data        (ev_data),
        .ev_valid       (ev_valid),
        .ev_last        (ev_last),
        .ev_ready       (ev_ready),
        .st_readout_busy(st_readout_busy)
    );

endmodule
