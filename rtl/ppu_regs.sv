// Register file in the sample domain, answering the APB bridge's four-phase requests.
module ppu_regs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // requests from the bridge
    input  logic             req,
    input  logic [9:0]       req_addr,          // word address
    input  logic [31:0]      req_wdata,
    input  logic             req_write,
    output logic             ack,
    output logic [31:0]      ack_rdata,
    output logic             ack_error,

    // configuration
    output logic [7:0]       cfg_ch_enable,
    output logic [4:0]       cfg_trace_len,
    output logic [4:0]       cfg_pretrig,
    output logic [7:0]       cfg_window,
    output logic [3:0]       cfg_min_mult,
    output logic             cfg_val_en,
    output logic [7:0][15:0] cfg_thresh,
    output logic [7:0][1:0]  cfg_fast_len,
    output logic [7:0][2:0]  cfg_fast_gap,
    output logic [7:0][3:0]  cfg_bl_shift,
    output logic [7:0]       cfg_polarity,
    output logic [7:0][2:0]  cfg_cfd_delay,
    output logic [7:0][1:0]  cfg_cfd_frac,
    output logic [7:0][1:0]  cfg_decim,
    output logic [7:0][5:0]  cfg_rise,
    output logic [7:0][5:0]  cfg_flat,
    output logic [7:0][15:0] cfg_decay,

    // counter pulses
    input  logic [7:0]       cnt_hit,
    input  logic [7:0]       cnt_pileup,
    input  logic [7:0]       cnt_drop,
    input  logic [7:0]       cnt_accept,
    input  logic [7:0]       cnt_reject,

    // status
    input  logic [7:0]       st_free_pages,
    input  logic [7:0]       st_events_waiting,
    input  logic             st_readout_busy
);

    localparam logic [31:0] BLOCK_ID = 32'h5050_0001;

    // REQUEST HANDSHAKE

    logic req_sync;
    logic req_seen;             // request level at the previous edge
    logic accept;

    // Comes out of reset high, so a request raised before the reset must first be seen low.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_req_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (req),
        .q    (req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b1;
        end else begin
            req_seen <= req_sync;
        end
    end

    assign accept = req_sync & ~req_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= accept | (ack & req_sync);
        end
    end

    // ADDRESS DECODE

    localparam logic [2:0] ID = 3'd0;
    localparam logic [2:0] CTRL = 3'd1;
    localparam logic [2:0] TRACE = 3'd2;
    localparam logic [2:0] COINC = 3'd3;
    localparam logic [2:0] STATUS = 3'd4;
    localparam logic [2:0] ACCEPTED = 3'd5;
    localparam logic [2:0] REJECTED = 3'd6;

    localparam logic [2:0] THRESH = 3'd0;
    localparam logic [2:0] FILTER = 3'd1;
    localparam logic [2:0] CFD = 3'd2;
    localparam logic [2:0] ENERGY = 3'd3;
    localparam logic [2:0] DECAY = 3'd4;
    localparam logic [2:0] HITS = 3'd5;
    localparam logic [2:0] PILEUPS = 3'd6;
    localparam logic [2:0] DROPS = 3'd7;

    logic            write;
    logic            global_page;
    logic            channel_page;
    logic [7:0]      global_write;
    logic [7:0][7:0] channel_write;    // [channel][register]

    assign write = accept & req_write;

    assign global_page = (req_addr[9:6] == 4'd0) & (req_addr[5:3] == 3'd0);

    assign channel_page = (req_addr[9:6] == 4'd1);

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            global_write[index] = write & global_page & (req_addr[2:0] == index[2:0]);
        end
    end

    always_comb begin
        for (int channel = 0; channel < 8; channel++) begin
            for (int index = 0; index < 8; index++) begin
                channel_write[channel][index] = write & channel_page & (req_addr[5:3] == channel[2:0]) & (req_addr[2:0] == index[2:0]);
            end
        end
    end

    // GLOBAL CONFIGURATION

    logic [4:0] write_trace_len;
    logic [4:0] write_pretrig;
    logic       global_clock;
    logic       coinc_clock;

    assign write_trace_len = (req_wdata[4:0] == 5'd0) ? 5'd1 : req_wdata[4:0];

    assign write_pretrig = (req_wdata[12:8] > 5'd23) ? 5'd23 : req_wdata[12:8];

    // Every gate is open while the reset is asserted. The gated flops then also take their
    // reset at a clock edge, which a simulation that starts with the reset already low needs.
    clock_gate u_global_gate (
        .clk        (clk),
        .enable     (global_write[CTRL] | global_write[TRACE] | ~rst_n),
        .test_enable(test_enable),
        .gclk       (global_clock)
    );

    always_ff @(posedge global_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ch_enable <= 8'd0;
            cfg_trace_len <= 5'd4;
            cfg_pretrig <= 5'd8;
        end else begin
            if (global_write[CTRL]) begin
                cfg_ch_enable <= req_wdata[7:0];
            end
            if (global_write[TRACE]) begin
                cfg_trace_len <= write_trace_len;
                cfg_pretrig <= write_pretrig;
            end
        end
    end

    clock_gate u_coinc_gate (
        .clk        (clk),
        .enable     (global_write[COINC] | ~rst_n),
        .test_enable(test_enable),
        .gclk       (coinc_clock)
    );

    always_ff @(posedge coinc_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_window <= 8'd0;
            cfg_min_mult <= 4'd1;
            cfg_val_en <= 1'b0;
        end else begin
            cfg_window <= req_wdata[7:0];
            cfg_min_mult <= req_wdata[11:8];
            cfg_val_en <= req_wdata[16];
        end
    end

    // CHANNEL CONFIGURATION

    logic [1:0] write_decim;
    logic [5:0] write_rise;

    assign write_decim = (req_wdata[1:0] == 2'd3) ? 2'd2 : req_wdata[1:0];

    assign write_rise = (req_wdata[13:8] == 6'd0) ? 6'd1 : req_wdata[13:8];

    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
        logic        thresh_clock;
        logic        shape_clock;
        logic        energy_clock;
        logic        decay_clock;
        logic [15:0] thresh;
        logic [1:0]  fast_len;
        logic [2:0]  fast_gap;
        logic [3:0]  bl_shift;
        logic        polarity;
        logic [2:0]  cfd_delay;
        logic [1:0]  cfd_frac;
        logic [1:0]  decim;
        logic [5:0]  rise;
        logic [5:0]  flat;
        logic [15:0] decay;

        clock_gate u_thresh_gate (
            .clk        (clk),
            .enable     (channel_write[channel][THRESH] | ~rst_n),
            .test_enable(test_enable),
            .gclk       (thresh_clock)
        );

        always_ff @(posedge thresh_clock or negedge rst_n) begin
            if (!rst_n) begin
                thresh <= 16'h0100;
            end else begin
                thresh <= req_wdata[15:0];
            end
        end

        // FILTER and CFD share a gate because each alone would clock too few flops for a tree.
        clock_gate u_shape_gate (
            .clk        (clk),
            .enable     (channel_write[channel][FILTER] | channel_write[channel][CFD] | ~rst_n),
            .test_enable(test_enable),
            .gclk       (shape_clock)
        );

        always_ff @(posedge shape_clock or negedge rst_n) begin
            if (!rst_n) begin
                fast_len <= 2'd2;
                fast_gap <= 3'd1;
                bl_shift <= 4'd4;
                polarity <= 1'b0;
                cfd_delay <= 3'd1;
                cfd_frac <= 2'd0;
            end else begin
                if (channel_write[channel][FILTER]) begin
                    fast_len <= req_wdata[1:0];
                    fast_gap <= req_wdata[6:4];
                    bl_shift <= req_wdata[11:8];
                    polarity <= req_wdata[12];
                end
                if (channel_write[channel][CFD]) begin
                    cfd_delay <= req_wdata[2:0];
                    cfd_frac <= req_wdata[5:4];
                end
            end
        end

        clock_gate u_energy_gate (
            .clk        (clk),
            .enable     (channel_write[channel][ENERGY] | ~rst_n),
            .test_enable(test_enable),
            .gclk       (energy_clock)
        );

        always_ff @(posedge energy_clock or negedge rst_n) begin
            if (!rst_n) begin
                decim <= 2'd0;
                rise <= 6'd8;
                flat <= 6'd4;
            end else begin
                decim <= write_decim;
                rise <= write_rise;
                flat <= req_wdata[21:16];
            end
        end

        clock_gate u_decay_gate (
            .clk        (clk),
            .enable     (channel_write[channel][DECAY] | ~rst_n),
            .test_enable(test_enable),
            .gclk       (decay_clock)
        );

        always_ff @(posedge decay_clock or negedge rst_n) begin
            if (!rst_n) begin
                decay <= 16'h4000;
            end else begin
                decay <= req_wdata[15:0];
            end
        end

        assign cfg_thresh[channel] = thresh;
        assign cfg_fast_len[channel] = fast_len;
        assign cfg_fast_gap[channel] = fast_gap;
        assign cfg_bl_shift[channel] = bl_shift;
        assign cfg_polarity[channel] = polarity;
        assign cfg_cfd_delay[channel] = cfd_delay;
        assign cfg_cfd_frac[channel] = cfd_frac;
        assign cfg_decim[channel] = decim;
        assign cfg_rise[channel] = rise;
        assign cfg_flat[channel] = flat;
        assign cfg_decay[channel] = decay;
    end

    // COUNTERS

    // Pulses are registered here because they come from the grant logic of distant units.
    logic [7:0] hit_pulse;
    logic [7:0] pileup_pulse;
    logic [7:0] drop_pulse;
    logic [7:0] accept_pulse;
    logic [7:0] reject_pulse;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_pulse <= 8'd0;
            pileup_pulse <= 8'd0;
            drop_pulse <= 8'd0;
            accept_pulse <= 8'd0;
            reject_pulse <= 8'd0;
        end else begin
            hit_pulse <= cnt_hit;
            pileup_pulse <= cnt_pileup;
            drop_pulse <= cnt_drop;
            accept_pulse <= cnt_accept;
            reject_pulse <= cnt_reject;
        end
    end

    logic [3:0] accept_count;
    logic [3:0] reject_count;

    always_comb begin
        accept_count = 4'd0;
        reject_count = 4'd0;
        for (int channel = 0; channel < 8; channel++) begin
            accept_count = accept_count + {3'd0, accept_pulse[channel]};
            reject_count = reject_count + {3'd0, reject_pulse[channel]};
        end
    end

    // A write clears a counter, and a pulse in the same cycle is counted from zero.
    logic [15:0]      accepted;
    logic [15:0]      rejected;
    logic [7:0][15:0] hits;
    logic [7:0][15:0] pileups;
    logic [7:0][15:0] drops;

    // A counter changes only on a pulse or a write to it. Each kind of counter has a gate
    // that opens for either, on any channel.
    logic       totals_change;
    logic [7:0] hits_write;
    logic [7:0] pileups_write;
    logic [7:0] drops_write;
    logic       totals_clock;
    logic       hits_clock;
    logic       pileups_clock;
    logic       drops_clock;

    always_comb begin
        for (int channel = 0; channel < 8; channel++) begin
            hits_write[channel] = channel_write[channel][HITS];
            pileups_write[channel] = channel_write[channel][PILEUPS];
            drops_write[channel] = channel_write[channel][DROPS];
        end
    end

    assign totals_change = (accept_pulse | reject_pulse) != 8'd0 || global_write[ACCEPTED] || global_write[REJECTED];

    clock_gate u_totals_gate (
        .clk        (clk),
        .enable     (totals_change | ~rst_n),
        .test_enable(test_enable),
        .gclk       (totals_clock)
    );

    always_ff @(posedge totals_clock or negedge rst_n) begin
        if (!rst_n) begin
            accepted <= 16'd0;
            rejected <= 16'd0;
        end else begin
            accepted <= (global_write[ACCEPTED] ? 16'd0 : accepted) + {12'd0, accept_count};
            rejected <= (global_write[REJECTED] ? 16'd0 : rejected) + {12'd0, reject_count};
        end
    end

    clock_gate u_hits_gate (
        .clk        (clk),
        .enable     ((hit_pulse != 8'd0) | (hits_write != 8'd0) | ~rst_n),
        .test_enable(test_enable),
        .gclk       (hits_clock)
    );

    always_ff @(posedge hits_clock or negedge rst_n) begin
        if (!rst_n) begin
            hits <= '0;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                hits[channel] <= (hits_write[channel] ? 16'd0 : hits[channel]) + {15'd0, hit_pulse[channel]};
            end
        end
    end

    clock_gate u_pileups_gate (
        .clk        (clk),
        .enable     ((pileup_pulse != 8'd0) | (pileups_write != 8'd0) | ~rst_n),
        .test_enable(test_enable),
        .gclk       (pileups_clock)
    );

    always_ff @(posedge pileups_clock or negedge rst_n) begin
        if (!rst_n) begin
            pileups <= '0;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                pileups[channel] <= (pileups_write[channel] ? 16'd0 : pileups[channel]) + {15'd0, pileup_pulse[channel]};
            end
        end
    end

    clock_gate u_drops_gate (
        .clk        (clk),
        .enable     ((drop_pulse != 8'd0) | (drops_write != 8'd0) | ~rst_n),
        .test_enable(test_enable),
        .gclk       (drops_clock)
    );

    always_ff @(posedge drops_clock or negedge rst_n) begin
        if (!rst_n) begin
            drops <= '0;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                drops[channel] <= (drops_write[channel] ? 16'd0 : drops[channel]) + {15'd0, drop_pulse[channel]};
            end
        end
    end

    // READ DATA

    logic [31:0] read_data;
    logic        unmapped;
    logic [2:0]  channel_index;

    assign channel_index = req_addr[5:3];

    always_comb begin
        read_data = 32'd0;
        unmapped = 1'b0;
        if (global_page) begin
            case (req_addr[2:0])
                ID: read_data = BLOCK_ID;
                CTRL: read_data[7:0] = cfg_ch_enable;
                TRACE: read_data = {19'd0, cfg_pretrig, 3'd0, cfg_trace_len};
                COINC: read_data = {15'd0, cfg_val_en, 4'd0, cfg_min_mult, cfg_window};
                STATUS: read_data = {15'd0, st_readout_busy, st_events_waiting, st_free_pages};
                ACCEPTED: read_data[15:0] = accepted;
                REJECTED: read_data[15:0] = rejected;
                default: unmapped = 1'b1;
            endcase
        end else if (channel_page) begin
            case (req_addr[2:0])
                THRESH: read_data[15:0] = cfg_thresh[channel_index];
                FILTER: read_data = {19'd0, cfg_polarity[channel_index], cfg_bl_shift[channel_index], 1'b0, cfg_fast_gap[channel_index], 2'd0, cfg_fast_len[channel_index]};
                CFD: read_data = {26'd0, cfg_cfd_frac[channel_index], 1'b0, cfg_cfd_delay[channel_index]};
                ENERGY: read_data = {10'd0, cfg_flat[channel_index], 2'd0, cfg_rise[channel_index], 6'd0, cfg_decim[channel_index]};
                DECAY: read_data[15:0] = cfg_decay[channel_index];
                HITS: read_data[15:0] = hits[channel_index];
                PILEUPS: read_data[15:0] = pileups[channel_index];
                default: read_data[15:0] = drops[channel_index];
            endcase
        end else begin
            unmapped = 1'b1;
        end
    end

    // Held without reset so that a sample reset never changes data that the bridge is sampling.
    logic answer_clock;

    clock_gate u_answer_gate (
        .clk        (clk),
        .enable     (accept),
        .test_enable(test_enable),
        .gclk       (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        ack_rdata <= read_data;
        ack_error <= unmapped;
    end

    logic unused_write_data;

    assign unused_write_data = ^req_wdata[31:22];

endmodule
