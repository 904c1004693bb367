// Innisfail-DPD top-level testbench

`timescale 1ns/1ps

module dpd_tb;

    // Register map
    localparam logic [7:0] CTRL     = 8'h00;
    localparam logic [7:0] CONF     = 8'h01;
    localparam logic [7:0] COMMIT   = 8'h02;
    localparam logic [7:0] GROUP    = 8'h03;
    localparam logic [7:0] STATUS   = 8'h04;
    localparam logic [7:0] ERRORS   = 8'h05;
    localparam logic [7:0] OVERFLOW = 8'h06;
    localparam logic [7:0] RECT     = 8'h10;

    // Stream limits
    localparam int HBMIN = 32;

    // Transfer classes around a reset
    localparam int NORMAL  = 0;
    localparam int OPTIONAL = 1;
    localparam int BLOCKED = 2;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic chain_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    real  core_period_ns = 0.909;
    real  core_high_ns = 0.454;
    real  core_low_ns = 0.455;
    localparam real RING_HALF_NS = 5.0;
    longint core_edge = 0;
    longint ring_edge = 0;

    // Pixel, chain and ring ports
    logic        pix_valid = 1'b0;
    logic [7:0]  pix_left = 8'd0;
    logic [7:0]  pix_right = 8'd0;
    logic        pix_sof = 1'b0;
    logic        pix_sol = 1'b0;
    logic        pix_eol = 1'b0;
    logic        pix_eof = 1'b0;
    logic        chain_in_valid = 1'b0;
    logic [39:0] chain_in_flit = 40'd0;
    wire         chain_out_valid;
    wire  [39:0] chain_out_flit;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_in_data = 48'd0;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    wire  [7:0]  scan_out;

    dpd dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .chain_rst_n    (chain_rst_n),
        .ring_rst_n     (ring_rst_n),
        .pix_valid      (pix_valid),
        .pix_left       (pix_left),
        .pix_right      (pix_right),
        .pix_sof        (pix_sof),
        .pix_sol        (pix_sol),
        .pix_eol        (pix_eol),
        .pix_eof        (pix_eof),
        .chain_in_valid (chain_in_valid),
        .chain_in_flit  (chain_in_flit),
        .chain_out_valid(chain_out_valid),
        .chain_out_flit (chain_out_flit),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run state
    string  test_name = "";
    string  case_dir = "";
    int     errors = 0;
    longint watchdog_cycles = 0;

    // Case files
    logic [15:0]  pixel_mem    [0:262143];
    logic [255:0] frame_mem    [0:1023];
    logic [31:0]  config_mem   [0:8191];
    logic [71:0]  expect_mem   [0:16383];
    logic [63:0]  register_mem [0:255];
    int frame_total = 0;
    int config_total = 0;
    int expect_total = 0;
    int register_total = 0;
    int register_next = 0;

    // Generate the clocks from the period given on the command line
    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.909;
        period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
        core_high_ns = (period_ps / 2) / 1000.0;
        core_low_ns = (period_ps - period_ps / 2) / 1000.0;
        forever begin
            #(core_low_ns) core_clk = 1'b1;
            #(core_high_ns) core_clk = 1'b0;
        end
    end

    initial begin
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
    end

    always @(posedge core_clk) core_edge <= core_edge + 1;
    always @(posedge ring_clk) ring_edge <= ring_edge + 1;

    // Report helpers
    function automatic void fail(string message);
        errors = errors + 1;
        $error("%s: core edge %0d: %s", test_name, core_edge, message);
    endfunction

    function automatic void note(string message);
        $display("[%0t] %s: %s", $time, test_name, message);
    endfunction

    // Case file readers
    task automatic load_case();
        $readmemh({case_dir, "/pixels.hex"}, pixel_mem);
        $readmemh({case_dir, "/frames.hex"}, frame_mem);
        $readmemh({case_dir, "/config.hex"}, config_mem);
        $readmemh({case_dir, "/expect.hex"}, expect_mem);
        $readmemh({case_dir, "/registers.hex"}, register_mem);
        frame_total = int'(frame_mem[0][31:0]);
        config_total = int'(config_mem[0]);
        expect_total = int'(expect_mem[0][31:0]);
        register_total = int'(register_mem[0][31:0]);
        note($sformatf("%0d frames, %0d configurations, %0d expected flits from %s",
                       frame_total, config_total, expect_total, case_dir));
    endtask

    function automatic logic [31:0] frame_word(int index, int slot);
        return frame_mem[index + 1][32 * slot +: 32];
    endfunction

    function automatic int frame_width(int index);
        return int'(frame_word(index, 1) & 32'hFFFF);
    endfunction

    function automatic int frame_height(int index);
        return int'(frame_word(index, 1) >> 16);
    endfunction

    function automatic int frame_hblank(int index);
        return int'(frame_word(index, 2) & 32'hFFFF);
    endfunction

    function automatic int frame_vblank(int index);
        return int'(frame_word(index, 3));
    endfunction

    function automatic int expect_start(int index);
        return int'(frame_word(index, 6));
    endfunction

    function automatic int expect_end(int index);
        return int'(frame_word(index, 7));
    endfunction

    function automatic int vbmin(int width);
        return 3 * (width + HBMIN) + HBMIN;
    endfunction

    function automatic logic [7:0] config_tag(int index);
        return config_mem[1 + 19 * index][7:0];
    endfunction

    function automatic logic [31:0] config_word(int index, int slot);
        return config_mem[2 + 19 * index + slot];
    endfunction

    function automatic logic [7:0] slot_address(int slot);
        return slot < 2 ? 8'(slot) : RECT + 8'(slot - 2);
    endfunction

    // Waits
    task automatic wait_cycles(longint cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_ring_cycles(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    `include "dpd_tb_chain.svh"
    `include "dpd_tb_ring.svh"
    `include "dpd_tb_pixel.svh"
    `include "dpd_tb_runs.svh"

    // Stop a run that hangs
    initial begin
        wait (watchdog_cycles > 0);
        while (core_edge < watchdog_cycles)
            @(negedge core_clk);
        fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
    end

    // Select and run the test
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        case_dir = {"tests/cases/", test_name};
        watchdog_cycles = run_limit(test_name);
        load_case();
        power_up();
        case (test_name)
            "workload": run_workload();
            "config":   run_config();
            "rect":     run_rect();
            "ring":     run_ring();
            "reset":    run_reset();
            "sweep":    run_sweep();
            "idle":     run_idle();
            "errors":   run_errors();
            "overflow": run_overflow();
            "width":    run_width();
            "meet":     run_meet();
            "close_aborts": run_errors();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
