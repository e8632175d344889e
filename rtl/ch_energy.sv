// Decimated trapezoid energy with a shift-add decay correction once per event.
module ch_energy #(
    parameter int ENERGY_DEPTH = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [13:0] sample,          // raw sample n, after edge n
    input  logic [1:0]  sample_phase,    // n mod 4
    input  logic        start,           // trigger at n_t, in the cycle after edge n_t + 2
    input  logic        captured,        // the start's hit is captured
    input  logic        cfg_polarity,
    input  logic [1:0]  cfg_decim,
    input  logic [5:0]  cfg_rise,
    input  logic [5:0]  cfg_flat,
    input  logic [15:0] cfg_decay,
    output logic [31:0] energy,
    output logic        energy_done
);

    localparam int INDEX_WIDTH = $clog2(ENERGY_DEPTH);
    localparam int SUM_WIDTH   = 17 + INDEX_WIDTH;

    // SETTINGS

    // A captured hit's measurement keeps the settings of its trigger, from which the
    // channel's dead time was formed, so a change while the channel is disabled cannot
    // stretch it. A dropped hit's measurement, whose result is never read, and the time
    // between measurements follow the register file, so a change reaches the line's
    // blocks and tap at once.
    typedef enum logic [1:0] {
        IDLE,
        SKIP,
        SUM,
        SCALE
    } state_t;

    state_t      state;
    logic        kept_q;         // the measurement keeps settings_q
    logic        keeping;
    logic        polarity;
    logic [1:0]  decim;
    logic [5:0]  rise;
    logic [5:0]  flat;
    logic [15:0] decay;
    logic [30:0] settings_q;

    assign keeping = kept_q && state != IDLE && !start;
    assign {polarity, decim, rise, flat, decay} = keeping ? settings_q :
                                                  {cfg_polarity, cfg_decim, cfg_rise, cfg_flat, cfg_decay};

    // DECIMATION

    logic        block_first;
    logic        block_last;
    logic [15:0] block_sum;         // d[m] while block_done is high
    logic        block_done;

    always_comb begin
        case (decim)
            2'd0: begin
                block_first = 1'b1;
                block_last  = 1'b1;
            end
            2'd1: begin
                block_first = !sample_phase[0];
                block_last  = sample_phase[0];
            end
            default: begin
                block_first = sample_phase == 2'd0;
                block_last  = sample_phase == 2'd3;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_sum  <= '0;
            block_done <= 1'b0;
        end else begin
            block_sum  <= (block_first ? 16'd0 : block_sum) + 16'(sample);
            block_done <= block_last;
        end
    end

    // BLOCK LINE

    // The line keeps raw block sums and the polarity is applied to their differences,
    // where the offset of the inverted samples cancels. A polarity change then needs no
    // refill.
    logic                               line_clock;
    logic [ENERGY_DEPTH-1:0][15:0]      block_line;     // entry j holds d[m - 1 - j] with block_done
    logic [2**INDEX_WIDTH-1:0][15:0]    tap_choices;
    logic [INDEX_WIDTH-1:0]             tap_index_q;    // K + F - 1
    logic [6:0]                         tap_blocks;
    logic signed [16:0]                 difference_q;   // d[m] - d[m - K - F]
    logic                               difference_valid;

    // Open during reset, so the line is also cleared at a clock edge.
    clock_gate u_line_gate (
        .clk        (clk),
        .enable     (block_done | ~rst_n),
        .test_enable(test_enable),
        .gclk       (line_clock)
    );

    always_ff @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
            block_line <= '0;
        end else begin
            block_line <= {block_line[ENERGY_DEPTH-2:0], block_sum};
        end
    end

    // K + F above the depth is outside the specification. The tap stops at the last entry,
    // and the padding of the choices is never selected.
    assign tap_blocks  = 7'(rise) + 7'(flat);
    assign tap_choices = (2**INDEX_WIDTH * 16)'(block_line);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_index_q      <= '0;
            difference_q     <= '0;
            difference_valid <= 1'b0;
        end else begin
            tap_index_q      <= tap_blocks > 7'(ENERGY_DEPTH) ? INDEX_WIDTH'(ENERGY_DEPTH - 1) : INDEX_WIDTH'(tap_blocks - 7'd1);
            difference_q     <= $signed({1'b0, block_sum}) - $signed({1'b0, tap_choices[tap_index_q]});
            difference_valid <= block_done;
        end
    end

    // TRAPEZOID

    // Block m_t + r gives the r-th difference after start, or the one in the start cycle
    // when it is r = 0. Differences r = floor(F/2) + 1 to floor(F/2) + K sum to T[m_e].
    logic [5:0]                   count;
    logic [5:0]                   skip_blocks;
    logic signed [SUM_WIDTH-1:0]  trapezoid;
    logic signed [SUM_WIDTH-1:0]  signed_difference;
    logic signed [SUM_WIDTH-1:0]  product_high;
    logic signed [SUM_WIDTH:0]    product_sum;
    logic [1:0]                   product_low;

    assign skip_blocks       = 6'(flat[5:1]) + 6'(!difference_valid);
    assign signed_difference = SUM_WIDTH'(difference_q) ^ {SUM_WIDTH{polarity}};

    // Shift-add of T times DECAY, least significant bit first. Only the top two of the
    // bits shifted out are needed for the division by 2^14.
    assign product_sum = (SUM_WIDTH + 1)'(product_high) + (decay[count[3:0]] ? (SUM_WIDTH + 1)'(trapezoid) : '0);

    // When idle, the block below only clears energy_done. The gate opens for that cycle too.
    logic trapezoid_clock;

    clock_gate u_trapezoid_gate (
        .clk        (clk),
        .enable     (start | (state != IDLE) | energy_done | ~rst_n),
        .test_enable(test_enable),
        .gclk       (trapezoid_clock)
    );

    always_ff @(posedge trapezoid_clock or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            kept_q       <= 1'b0;
            settings_q   <= '0;
            count        <= '0;
            trapezoid    <= '0;
            product_high <= '0;
            product_low  <= '0;
            energy_done  <= 1'b0;
        end else begin
            energy_done <= 1'b0;
            if (start) begin
                kept_q       <= captured;
                settings_q   <= {cfg_polarity, cfg_decim, cfg_rise, cfg_flat, cfg_decay};
                trapezoid    <= '0;
                product_high <= '0;
                product_low  <= '0;
                if (skip_blocks == '0) begin
                    state <= SUM;
                    count <= rise;
                end else begin
                    state <= SKIP;
                    count <= skip_blocks;
                end
            end else begin
                case (state)
                    SKIP: begin
                        if (difference_valid) begin
                            count <= count - 6'd1;
                            if (count == 6'd1) begin
                                state <= SUM;
                                count <= rise;
                            end
                        end
                    end
                    SUM: begin
                        if (difference_valid) begin
                            trapezoid <= trapezoid + signed_difference + SUM_WIDTH'(polarity);
                            count     <= count - 6'd1;
                            if (count == 6'd1) begin
                                state <= SCALE;
                                count <= '0;
                            end
                        end
                    end
                    SCALE: begin
                        product_high <= product_sum[SUM_WIDTH:1];
                        product_low  <= {product_sum[0], product_low[1]};
                        count        <= count + 6'd1;
                        if (count == 6'd15) begin
                            state       <= IDLE;
                            energy_done <= 1'b1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // E = floor(T * DECAY / 2^14)
    assign energy = 32'($signed({product_high, product_low}));

endmodule
