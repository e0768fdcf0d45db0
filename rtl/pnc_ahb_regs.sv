module pnc_ahb_regs (
    input  logic         hclk,
    input  logic         fabric_reset,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic [23:0]  reg_loading,
    output logic [4:0]   reg_count0,
    output logic [4:0]   reg_count1,
    output logic [191:0] reg_start0,
    output logic [191:0] reg_start1,
    output logic         commit_request,
    input  logic         commit_busy,
    input  logic [6:0]   status_set,
    input  logic [31:0]  status_symbol_count,
    input  logic [12:0]  status_saturated
);

    localparam logic [31:0] BLOCK_ID = 32'h504E_4301;

    // word addresses, haddr[11:2]
    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_CTRL = 10'h001;
    localparam logic [9:0] WORD_LOADING = 10'h002;
    localparam logic [9:0] WORD_CHUNK_COUNT = 10'h003;
    localparam logic [9:0] WORD_STATUS = 10'h004;
    localparam logic [9:0] WORD_SYMBOL_COUNT = 10'h005;
    localparam logic [9:0] WORD_SATURATED = 10'h006;
    localparam logic [5:0] GROUP_CONTROL = 6'h00;
    localparam logic [5:0] GROUP_START0 = 6'h01;
    localparam logic [5:0] GROUP_START1 = 6'h02;

    logic              data_phase_q;
    logic              write_q;
    logic [9:0]        word_q;
    logic              write_enable;
    logic [23:0]       loading_q;
    logic [4:0]        count0_q;
    logic [4:0]        count1_q;
    logic [15:0][11:0] start0_q;
    logic [15:0][11:0] start1_q;
    logic [6:0]        status_q;
    logic [6:0]        status_clear;

    assign hreadyout = 1'b1;
    assign hresp = 1'b0;

    // address phase
    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            data_phase_q <= 1'b0;
            write_q <= 1'b0;
            word_q <= '0;
        end else begin
            data_phase_q <= hsel & hready & htrans[1];
            if (hsel && hready && htrans[1]) begin
                write_q <= hwrite;
                word_q <= haddr[11:2];
            end
        end
    end

    assign write_enable = data_phase_q & write_q;

    // configuration registers
    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            loading_q <= '0;
            count0_q <= '0;
            count1_q <= '0;
            start0_q <= '0;
            start1_q <= '0;
        end else if (write_enable) begin
            if (word_q == WORD_LOADING)
                loading_q <= hwdata[23:0];
            if (word_q == WORD_CHUNK_COUNT) begin
                count0_q <= hwdata[4:0];
                count1_q <= hwdata[12:8];
            end
            if (word_q[9:4] == GROUP_START0)
                start0_q[word_q[3:0]] <= hwdata[11:0];
            if (word_q[9:4] == GROUP_START1)
                start1_q[word_q[3:0]] <= hwdata[11:0];
        end
    end

    assign reg_loading = loading_q;
    assign reg_count0 = count0_q;
    assign reg_count1 = count1_q;
    assign reg_start0 = start0_q;
    assign reg_start1 = start1_q;

    // commit, ignored while the previous one is pending
    assign commit_request = write_enable && word_q == WORD_CTRL && hwdata[0] && !commit_busy;

    // status, the core's event wins over a clear in the same cycle
    assign status_clear = (write_enable && word_q == WORD_STATUS) ? hwdata[6:0] : '0;

    always_ff @(posedge hclk) begin
        if (fabric_reset)
            status_q <= '0;
        else
            status_q <= (status_q & ~status_clear) | status_set;
    end

    // read data from the captured address
    always_comb begin
        hrdata = '0;
        case (word_q[9:4])
            GROUP_CONTROL: begin
                case (word_q)
                    WORD_ID: hrdata = BLOCK_ID;
                    WORD_CTRL: hrdata[0] = commit_busy;
                    WORD_LOADING: hrdata[23:0] = loading_q;
                    WORD_CHUNK_COUNT: begin
                        hrdata[4:0] = count0_q;
                        hrdata[12:8] = count1_q;
                    end
                    WORD_STATUS: hrdata[6:0] = status_q;
                    WORD_SYMBOL_COUNT: hrdata = status_symbol_count;
                    WORD_SATURATED: begin
                        hrdata[12:0] = status_saturated;
                        hrdata[31:16] = status_symbol_count[15:0];
                    end
                    default: hrdata = '0;
                endcase
            end
            GROUP_START0: hrdata[11:0] = start0_q[word_q[3:0]];
            GROUP_START1: hrdata[11:0] = start1_q[word_q[3:0]];
            default: hrdata = '0;
        endcase
    end

endmodule
