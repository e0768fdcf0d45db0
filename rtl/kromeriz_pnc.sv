module kromeriz_pnc #(
    parameter int LANES = 1
) (
    // clocks, resets, test
    input  logic                clk,
    input  logic                rst_n,
    input  logic                hclk,
    input  logic                hresetn,
    input  logic                scan_en,
    input  logic                test_mode,
    input  logic [7:0]          scan_in,
    output logic [7:0]          scan_out,
    // fft layer 0
    input  logic                fft0_valid,
    output logic                fft0_ready,
    input  logic                fft0_first,
    input  logic [3:0]          fft0_symbol,
    input  logic [11:0]         fft0_re,
    input  logic [11:0]         fft0_im,
    // fft layer 1
    input  logic                fft1_valid,
    output logic                fft1_ready,
    input  logic                fft1_first,
    input  logic [3:0]          fft1_symbol,
    input  logic [11:0]         fft1_re,
    input  logic [11:0]         fft1_im,
    // estimates
    input  logic                est_valid,
    output logic                est_ready,
    input  logic                est_last,
    input  logic [63:0]         est_data,
    // demapper
    output logic                dm_valid,
    input  logic                dm_ready,
    output logic                dm_first,
    output logic                dm_last,
    output logic [LANES*24-1:0] dm_data,
    // ahb-lite
    input  logic                hsel,
    input  logic [11:0]         haddr,
    input  logic [1:0]          htrans,
    input  logic                hwrite,
    input  logic [2:0]          hsize,
    input  logic [31:0]         hwdata,
    input  logic                hready,
    output logic [31:0]         hrdata,
    output logic                hreadyout,
    output logic                hresp
);

    // resets
    logic reset_n;
    logic core_reset;
    logic fabric_reset;

    // configuration
    logic         config_valid;
    logic [23:0]  config_loading;
    logic [4:0]   config_count0;
    logic [4:0]   config_count1;
    logic [191:0] config_start0;
    logic [191:0] config_start1;
    logic [23:0]  reg_loading;
    logic [4:0]   reg_count0;
    logic [4:0]   reg_count1;
    logic [191:0] reg_start0;
    logic [191:0] reg_start1;
    logic         commit_request;
    logic         commit_busy;

    // status
    logic [6:0]   status_events;
    logic [31:0]  symbol_count;
    logic [6:0]   status_set;
    logic [31:0]  status_symbol_count;
    logic [12:0]  symbol_saturated;
    logic [12:0]  status_saturated;

    // ingress
    logic [1:0]       event_valid;
    logic [1:0]       event_first;
    logic [1:0]       event_last;
    logic [1:0][3:0]  event_number;
    logic [1:0]       write_enable;
    logic [1:0]       write_slot;
    logic [1:0]       free_target;
    logic [1:0]       free_other;
    logic [1:0]       write_mode;
    logic [1:0]       ingress_write;
    logic [1:0]       ingress_slot;
    logic [1:0]       ingress_select;
    logic [1:0][10:0] ingress_addr;
    logic [1:0][23:0] ingress_wdata;
    logic [1:0]       event_fft_framing;

    // banks, index {layer, slot, even/odd}
    logic [7:0]       bank_hold;
    logic [7:0]       bank_ce;
    logic [7:0]       bank_we;
    logic [7:0][10:0] bank_addr;
    logic [7:0][23:0] bank_wdata;
    logic [7:0][23:0] bank_rdata;

    // estimate load and memory
    logic         est_ready_load;
    logic         est_mem_ce;
    logic         est_mem_we;
    logic [7:0]   est_mem_addr;
    logic [63:0]  est_mem_wdata;
    logic [63:0]  est_mem_rdata;
    logic         est_grant;
    logic         bind_request;
    logic         bind_valid;
    logic         bind_half;
    logic         release_request;
    logic         release_half;
    logic         gram_half;
    logic [23:0]  half_loading;
    logic [4:0]   half_count0;
    logic [4:0]   half_count1;
    logic [191:0] half_start0;
    logic [191:0] half_start1;
    logic         event_est_framing;

    // gram accumulator
    logic         gram_start;
    logic         gram_start_slot;
    logic         gram_start_half_valid;
    logic         gram_start_half;
    logic         gram_busy;
    logic         gram_rd_en;
    logic         gram_rd_layer;
    logic [10:0]  gram_rd_addr_even;
    logic [10:0]  gram_rd_addr_odd;
    logic [23:0]  gram_rd_even;
    logic [23:0]  gram_rd_odd;
    logic         gram_est_request;
    logic         gram_est_rd_en;
    logic [7:0]   gram_est_rd_addr;
    logic         gram_release_request;
    logic         gram_release_half;
    logic         event_chunk_range;
    logic         event_no_estimate;

    // solver
    logic         solve_start;
    logic         solve_slot;
    logic         solve_identity;
    logic [23:0]  solve_loading;
    logic [39:0]  g11;
    logic [39:0]  g22;
    logic [39:0]  g33;
    logic [79:0]  g21;
    logic [79:0]  g31;
    logic [79:0]  g32;
    logic [79:0]  b1;
    logic [79:0]  b2;
    logic [79:0]  b3;
    logic         solver_busy;
    logic         taps_valid;
    logic         taps_slot;
    logic [31:0]  tap_m1;
    logic [31:0]  tap_0;
    logic [31:0]  tap_p1;
    logic         event_singular;

    // sweep
    logic         advance;
    logic         sweep_ready;
    logic         sweep_ready_slot;
    logic         sweep_start;
    logic         sweep_start_slot;
    logic         sweep_release;
    logic         sweep_release_slot;
    logic         sweep_even_en;
    logic         sweep_odd_en;
    logic [10:0]  sweep_even_addr;
    logic [10:0]  sweep_odd_addr;
    logic         sweep_slot;
    logic [1:0]   sweep_layer_en;
    logic [1:0]   tag_kind;
    logic         tag_slot;
    logic         tag_select;
    logic         tag_layer;
    logic         tag_valid;
    logic         tag_first;
    logic         tag_last;
    logic         tag_tap_slot;
    logic [LANES-1:0]      lane_valid;
    logic [LANES-1:0]      lane_first;
    logic [LANES-1:0]      lane_last;
    logic [LANES-1:0]      lane_saturated;
    logic [LANES*24-1:0]   lane_data;
    logic         event_layer_align;

    assign scan_out = 8'd0;

    // resets
    pnc_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset_n   (reset_n)
    );

    assign core_reset = ~reset_n;

    pnc_fabric_reset u_fabric_reset (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .test_mode    (test_mode),
        .fabric_reset (fabric_reset)
    );

    // fft ingress
    pnc_ingress u_ingress0 (
        .clk           (clk),
        .core_reset    (core_reset),
        .config_valid  (config_valid),
        .fft_valid     (fft0_valid),
        .fft_ready     (fft0_ready),
        .fft_first     (fft0_first),
        .fft_symbol    (fft0_symbol),
        .fft_re        (fft0_re),
        .fft_im        (fft0_im),
        .free_target   (free_target[0]),
        .free_other    (free_other[0]),
        .write_mode    (write_mode[0]),
        .event_valid   (event_valid[0]),
        .event_first   (event_first[0]),
        .event_last    (event_last[0]),
        .event_number  (event_number[0]),
        .write_enable  (write_enable[0]),
        .write_slot    (write_slot[0]),
        .bank_write    (ingress_write[0]),
        .bank_slot     (ingress_slot[0]),
        .bank_select   (ingress_select[0]),
        .bank_addr     (ingress_addr[0]),
        .bank_wdata    (ingress_wdata[0]),
        .event_framing (event_fft_framing[0])
    );

    pnc_ingress u_ingress1 (
        .clk           (clk),
        .core_reset    (core_reset),
        .config_valid  (config_valid),
        .fft_valid     (fft1_valid),
        .fft_ready     (fft1_ready),
        .fft_first     (fft1_first),
        .fft_symbol    (fft1_symbol),
        .fft_re        (fft1_re),
        .fft_im        (fft1_im),
        .free_target   (free_target[1]),
        .free_other    (free_other[1]),
        .write_mode    (write_mode[1]),
        .event_valid   (event_valid[1]),
        .event_first   (event_first[1]),
        .event_last    (event_last[1]),
        .event_number  (event_number[1]),
        .write_enable  (write_enable[1]),
        .write_slot    (write_slot[1]),
        .bank_write    (ingress_write[1]),
        .bank_slot     (ingress_slot[1]),
        .bank_select   (ingress_select[1]),
        .bank_addr     (ingress_addr[1]),
        .bank_wdata    (ingress_wdata[1]),
        .event_framing (event_fft_framing[1])
    );

    // slot control
    pnc_slot_ctrl u_slot_ctrl (
        .clk                   (clk),
        .core_reset            (core_reset),
        .event_valid           (event_valid),
        .event_first           (event_first),
        .event_last            (event_last),
        .event_number          (event_number),
        .port_number           ({fft1_symbol, fft0_symbol}),
        .write_enable          (write_enable),
        .write_slot            (write_slot),
        .free_target           (free_target),
        .free_other            (free_other),
        .write_mode            (write_mode),
        .ingress_write         (ingress_write),
        .ingress_slot          (ingress_slot),
        .ingress_select        (ingress_select),
        .ingress_addr          (ingress_addr),
        .ingress_wdata         (ingress_wdata),
        .bind_request          (bind_request),
        .bind_valid            (bind_valid),
        .bind_half             (bind_half),
        .release_request       (release_request),
        .release_half          (release_half),
        .gram_start            (gram_start),
        .gram_start_slot       (gram_start_slot),
        .gram_start_half_valid (gram_start_half_valid),
        .gram_start_half       (gram_start_half),
        .gram_busy             (gram_busy),
        .gram_release_request  (gram_release_request),
        .gram_release_half     (gram_release_half),
        .gram_rd_en            (gram_rd_en),
        .gram_rd_layer         (gram_rd_layer),
        .gram_rd_addr_even     (gram_rd_addr_even),
        .gram_rd_addr_odd      (gram_rd_addr_odd),
        .gram_rd_even          (gram_rd_even),
        .gram_rd_odd           (gram_rd_odd),
        .taps_valid            (taps_valid),
        .taps_slot             (taps_slot),
        .sweep_ready           (sweep_ready),
        .sweep_ready_slot      (sweep_ready_slot),
        .sweep_start           (sweep_start),
        .sweep_start_slot      (sweep_start_slot),
        .sweep_release         (sweep_release),
        .sweep_release_slot    (sweep_release_slot),
        .sweep_even_en         (sweep_even_en),
        .sweep_odd_en          (sweep_odd_en),
        .sweep_even_addr       (sweep_even_addr),
        .sweep_odd_addr        (sweep_odd_addr),
        .sweep_slot            (sweep_slot),
        .sweep_layer_en        (sweep_layer_en),
        .advance               (advance),
        .bank_hold             (bank_hold),
        .bank_ce               (bank_ce),
        .bank_we               (bank_we),
        .bank_addr             (bank_addr),
        .bank_wdata            (bank_wdata),
        .bank_rdata            (bank_rdata),
        .event_layer_align     (event_layer_align)
    );

    // symbol banks
    pnc_sram_2048x39 u_buf_l0_s0_even (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[0]),
        .ce          (bank_ce[0]),
        .we          (bank_we[0]),
        .addr        (bank_addr[0]),
        .wdata       (bank_wdata[0]),
        .rdata       (bank_rdata[0])
    );

    pnc_sram_2048x39 u_buf_l0_s0_odd (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[1]),
        .ce          (bank_ce[1]),
        .we          (bank_we[1]),
        .addr        (bank_addr[1]),
        .wdata       (bank_wdata[1]),
        .rdata       (bank_rdata[1])
    );

    pnc_sram_2048x39 u_buf_l0_s1_even (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[2]),
        .ce          (bank_ce[2]),
        .we          (bank_we[2]),
        .addr        (bank_addr[2]),
        .wdata       (bank_wdata[2]),
        .rdata       (bank_rdata[2])
    );

    pnc_sram_2048x39 u_buf_l0_s1_odd (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[3]),
        .ce          (bank_ce[3]),
        .we          (bank_we[3]),
        .addr        (bank_addr[3]),
        .wdata       (bank_wdata[3]),
        .rdata       (bank_rdata[3])
    );

    pnc_sram_2048x39 u_buf_l1_s0_even (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[4]),
        .ce          (bank_ce[4]),
        .we          (bank_we[4]),
        .addr        (bank_addr[4]),
        .wdata       (bank_wdata[4]),
        .rdata       (bank_rdata[4])
    );

    pnc_sram_2048x39 u_buf_l1_s0_odd (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[5]),
        .ce          (bank_ce[5]),
        .we          (bank_we[5]),
        .addr        (bank_addr[5]),
        .wdata       (bank_wdata[5]),
        .rdata       (bank_rdata[5])
    );

    pnc_sram_2048x39 u_buf_l1_s1_even (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[6]),
        .ce          (bank_ce[6]),
        .we          (bank_we[6]),
        .addr        (bank_addr[6]),
        .wdata       (bank_wdata[6]),
        .rdata       (bank_rdata[6])
    );

    pnc_sram_2048x39 u_buf_l1_s1_odd (
        .clk         (clk),
        .test_enable (scan_en),
        .hold        (bank_hold[7]),
        .ce          (bank_ce[7]),
        .we          (bank_we[7]),
        .addr        (bank_addr[7]),
        .wdata       (bank_wdata[7]),
        .rdata       (bank_rdata[7])
    );

    // estimates
    pnc_est_load u_est_load (
        .clk               (clk),
        .core_reset        (core_reset),
        .est_valid         (est_valid),
        .est_last          (est_last),
        .est_data          (est_data),
        .est_ready         (est_ready_load),
        .config_valid      (config_valid),
        .config_loading    (config_loading),
        .config_count0     (config_count0),
        .config_count1     (config_count1),
        .config_start0     (config_start0),
        .config_start1     (config_start1),
        .est_mem_ce        (est_mem_ce),
        .est_mem_we        (est_mem_we),
        .est_mem_addr      (est_mem_addr),
        .est_mem_wdata     (est_mem_wdata),
        .gram_est_request  (gram_est_request),
        .est_grant         (est_grant),
        .gram_est_rd_en    (gram_est_rd_en),
        .gram_est_rd_addr  (gram_est_rd_addr),
        .bind_request      (bind_request),
        .bind_valid        (bind_valid),
        .bind_half         (bind_half),
        .release_request   (release_request),
        .release_half      (release_half),
        .gram_half         (gram_half),
        .half_loading      (half_loading),
        .half_count0       (half_count0),
        .half_count1       (half_count1),
        .half_start0       (half_start0),
        .half_start1       (half_start1),
        .event_est_framing (event_est_framing)
    );

    assign est_ready = est_ready_load & ~core_reset;

    pnc_sram_256x64 u_est (
        .clk   (clk),
        .ce    (est_mem_ce),
        .we    (est_mem_we),
        .addr  (est_mem_addr),
        .wdata (est_mem_wdata),
        .rdata (est_mem_rdata)
    );

    // gram accumulator and solver
    pnc_gram u_gram (
        .clk               (clk),
        .core_reset        (core_reset),
        .start             (gram_start),
        .start_slot        (gram_start_slot),
        .start_half_valid  (gram_start_half_valid),
        .start_half        (gram_start_half),
        .gram_half         (gram_half),
        .half_loading      (half_loading),
        .half_count0       (half_count0),
        .half_count1       (half_count1),
        .half_start0       (half_start0),
        .half_start1       (half_start1),
        .bank_rd_en        (gram_rd_en),
        .bank_rd_layer     (gram_rd_layer),
        .bank_rd_addr_even (gram_rd_addr_even),
        .bank_rd_addr_odd  (gram_rd_addr_odd),
        .bank_rd_even      (gram_rd_even),
        .bank_rd_odd       (gram_rd_odd),
        .gram_est_request  (gram_est_request),
        .est_grant         (est_grant),
        .gram_est_rd_en    (gram_est_rd_en),
        .gram_est_rd_addr  (gram_est_rd_addr),
        .est_rd_data       (est_mem_rdata),
        .release_request   (gram_release_request),
        .release_half      (gram_release_half),
        .solve_start       (solve_start),
        .solve_slot        (solve_slot),
        .solve_identity    (solve_identity),
        .solve_loading     (solve_loading),
        .g11               (g11),
        .g22               (g22),
        .g33               (g33),
        .g21               (g21),
        .g31               (g31),
        .g32               (g32),
        .b1                (b1),
        .b2                (b2),
        .b3                (b3),
        .solver_busy       (solver_busy),
        .busy              (gram_busy),
        .event_chunk_range (event_chunk_range),
        .event_no_estimate (event_no_estimate)
    );

    pnc_solver u_solver (
        .clk            (clk),
        .core_reset     (core_reset),
        .solve_start    (solve_start),
        .solve_slot     (solve_slot),
        .solve_identity (solve_identity),
        .solve_loading  (solve_loading),
        .g11            (g11),
        .g22            (g22),
        .g33            (g33),
        .g21            (g21),
        .g31            (g31),
        .g32            (g32),
        .b1             (b1),
        .b2             (b2),
        .b3             (b3),
        .busy           (solver_busy),
        .taps_valid     (taps_valid),
        .taps_slot      (taps_slot),
        .tap_m1         (tap_m1),
        .tap_0          (tap_0),
        .tap_p1         (tap_p1),
        .event_singular (event_singular)
    );

    // sweep
    pnc_sweep_ctrl #(
        .LANES (LANES)
    ) u_sweep_ctrl (
        .clk                (clk),
        .core_reset         (core_reset),
        .test_enable        (scan_en),
        .advance            (advance),
        .sweep_ready        (sweep_ready),
        .sweep_ready_slot   (sweep_ready_slot),
        .sweep_start        (sweep_start),
        .sweep_start_slot   (sweep_start_slot),
        .sweep_release      (sweep_release),
        .sweep_release_slot (sweep_release_slot),
        .even_en            (sweep_even_en),
        .odd_en             (sweep_odd_en),
        .even_addr          (sweep_even_addr),
        .odd_addr           (sweep_odd_addr),
        .read_slot          (sweep_slot),
        .layer_en           (sweep_layer_en),
        .tag_kind           (tag_kind),
        .tag_slot           (tag_slot),
        .tag_select         (tag_select),
        .tag_layer          (tag_layer),
        .tag_valid          (tag_valid),
        .tag_first          (tag_first),
        .tag_last           (tag_last),
        .tag_tap_slot       (tag_tap_slot)
    );

    for (genvar l = 0; l < LANES; l++) begin : lanes
        pnc_sweep_lane #(
            .LANES (LANES),
            .LANE  (l)
        ) u_lane (
            .clk              (clk),
            .core_reset       (core_reset),
            .test_enable      (scan_en),
            .advance          (advance),
            .bank_rdata       (bank_rdata),
            .tag_kind         (tag_kind),
            .tag_slot         (tag_slot),
            .tag_select       (tag_select),
            .tag_layer        (tag_layer),
            .tag_valid        (tag_valid),
            .tag_first        (tag_first),
            .tag_last         (tag_last),
            .tag_tap_slot     (tag_tap_slot),
            .taps_valid       (taps_valid),
            .taps_slot        (taps_slot),
            .tap_m1           (tap_m1),
            .tap_0            (tap_0),
            .tap_p1           (tap_p1),
            .result_valid     (lane_valid[l]),
            .result_first     (lane_first[l]),
            .result_last      (lane_last[l]),
            .result_saturated (lane_saturated[l]),
            .result_data      (lane_data[l*24 +: 24])
        );
    end

    pnc_output #(
        .LANES (LANES)
    ) u_output (
        .clk               (clk),
        .core_reset        (core_reset),
        .test_enable       (scan_en),
        .dm_ready          (dm_ready),
        .dm_valid          (dm_valid),
        .dm_first          (dm_first),
        .dm_last           (dm_last),
        .dm_data           (dm_data),
        .advance           (advance),
        .result_valid      (lane_valid[0]),
        .result_first      (lane_first[0]),
        .result_last       (lane_last[0]),
        .result_saturated  (lane_saturated),
        .result_data       (lane_data),
        .event_singular    (event_singular),
        .event_est_framing (event_est_framing),
        .event_chunk_range (event_chunk_range),
        .event_fft_framing (event_fft_framing),
        .event_layer_align (event_layer_align),
        .event_no_estimate (event_no_estimate),
        .status_events     (status_events),
        .symbol_count      (symbol_count),
        .symbol_saturated  (symbol_saturated)
    );

    // fabric side and crossings
    pnc_ahb_regs u_ahb_regs (
        .hclk                (hclk),
        .fabric_reset        (fabric_reset),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hready),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .reg_loading         (reg_loading),
        .reg_count0          (reg_count0),
        .reg_count1          (reg_count1),
        .reg_start0          (reg_start0),
        .reg_start1          (reg_start1),
        .commit_request      (commit_request),
        .commit_busy         (commit_busy),
        .status_set          (status_set),
        .status_symbol_count (status_symbol_count),
        .status_saturated    (status_saturated)
    );

    pnc_config_cdc u_config_cdc (
        .hclk           (hclk),
        .fabric_reset   (fabric_reset),
        .clk            (clk),
        .core_reset     (core_reset),
        .commit_request (commit_request),
        .commit_busy    (commit_busy),
        .reg_loading    (reg_loading),
        .reg_count0     (reg_count0),
        .reg_count1     (reg_count1),
        .reg_start0     (reg_start0),
        .reg_start1     (reg_start1),
        .config_valid   (config_valid),
        .config_loading (config_loading),
        .config_count0  (config_count0),
        .config_count1  (config_count1),
        .config_start0  (config_start0),
        .config_start1  (config_start1)
    );

    pnc_status_cdc u_status_cdc (
        .clk                 (clk),
        .core_reset          (core_reset),
        .hclk                (hclk),
        .fabric_reset        (fabric_reset),
        .status_events       (status_events),
        .symbol_count        (symbol_count),
        .symbol_saturated    (symbol_saturated),
        .status_set          (status_set),
        .status_symbol_count (status_symbol_count),
        .status_saturated    (status_saturated)
    );

endmodule
