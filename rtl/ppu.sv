// Eight-channel pulse processor and waveform event buffer.
module ppu #(
    parameter int ENERGY_DEPTH = 24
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

endmodule
