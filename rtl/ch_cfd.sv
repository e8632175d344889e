// Constant-fraction zero crossing with a restoring divider for the sub-sample fraction.
module ch_cfd (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic signed [17:0] filter,         // f[n] after edge n + 1
    input  logic               start,          // trigger at n_t, in the cycle after edge n_t + 2
    input  logic [2:0]         cfg_cfd_delay,
    input  logic [1:0]         cfg_cfd_frac,
    output logic [11:0]        cfd_time,
    output logic               cfd_valid,
    output logic               cfd_done
);

    // CONSTANT FRACTION

    logic [7:0][17:0]   filter_line;    // entry i holds f[n - 1 - i]
    logic signed [17:0] delayed;
    logic signed [17:0] scaled;
    logic signed [18:0] fraction_next;
    logic signed [18:0] fraction_q;     // c[n] after edge n + 2
    logic signed [18:0] fraction_prev;  // c[n - 1]
    logic               crossing;

    assign delayed       = filter_line[cfg_cfd_delay];
    assign scaled        = filter >>> (3'(cfg_cfd_frac) + 3'd1);
    assign fraction_next = 19'(scaled) - 19'(delayed);
    assign crossing      = fraction_prev > 0 && fraction_q <= 0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_line   <= '0;
            fraction_q    <= '0;
            fraction_prev <= '0;
        end else begin
            filter_line   <= {filter_line[6:0], filter};
            fraction_q    <= fraction_next;
            fraction_prev <= fraction_q;
        end
    end

    // CROSSING SEARCH

    // Sample n_t + position is tested in the cycle after edge n_t + position + 2.
    logic        searching;
    logic [3:0]  position;
    logic        dividing;
    logic [2:0]  step;
    logic [18:0] remainder;
    logic [18:0] divisor;
    logic [19:0] doubled;
    logic        fits;

    assign doubled = {remainder, 1'b0};
    assign fits    = doubled >= 20'(divisor);

    // When idle, the block below only clears cfd_done. The gate opens for that cycle too.
    logic search_clock;

    clock_gate u_search_gate (
        .clk        (clk),
        .enable     (start | searching | dividing | cfd_done | ~rst_n),
        .test_enable(test_enable),
        .gclk       (search_clock)
    );

    always_ff @(posedge search_clock or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b0;
            position  <= '0;
            dividing  <= 1'b0;
            step      <= '0;
            remainder <= '0;
            divisor   <= '0;
            cfd_time  <= '0;
            cfd_valid <= 1'b0;
            cfd_done  <= 1'b0;
        end else begin
            cfd_done <= 1'b0;
            if (start) begin
                searching <= 1'b1;
                position  <= 4'd1;
                dividing  <= 1'b0;
                cfd_time  <= '0;
                cfd_valid <= 1'b0;
            end else if (searching) begin
                position <= position + 4'd1;
                if (crossing) begin
                    searching      <= 1'b0;
                    dividing       <= 1'b1;
                    step           <= '0;
                    remainder      <= 19'(fraction_prev);
                    divisor        <= 19'(fraction_prev - fraction_q);
                    cfd_time[11:8] <= position - 4'd1;
                end else if (position == 4'd15) begin
                    searching <= 1'b0;
                    cfd_done  <= 1'b1;
                end
            end else if (dividing) begin
                // With c[n_z] = 0 the numerator equals the divisor and every step fits,
                // which gives the clamp to 255.
                step          <= step + 3'd1;
                remainder     <= fits ? 19'(doubled - 20'(divisor)) : doubled[18:0];
                cfd_time[7:0] <= {cfd_time[6:0], fits};
                if (step == 3'd7) begin
                    dividing  <= 1'b0;
                    cfd_valid <= 1'b1;
                    cfd_done  <= 1'b1;
                end
            end
        end
    end

endmodule
