// ============================================================================
// ooc_management_port.v : timing harness for management_port
// ============================================================================
// The QSPI pins are the unit's own. Only the core-side ports go through the
// scan chain and the fold.

module ooc_management_port (
    input  wire       clk_core,
    input  wire       arst_n,
    input  wire       scan_in,
    output wire       scan_out,

    input  wire       qspi_sck,
    input  wire       qspi_cs_n,
    inout  wire [3:0] qspi_io,
    output wire       irq_n
);

    localparam INPUTS = 3 * 33 + 16 + 16 + 4;

    reg [INPUTS-1:0] scan;

    always @(posedge clk_core)
        scan <= {scan[INPUTS-2:0], scan_in};

    wire [3:0]  io_out;
    wire        io_oe;
    wire        kreg_valid, kreg_write, ctl_valid, ctl_write, creg_valid, creg_write;
    wire [7:0]  kreg_addr, creg_addr;
    wire [15:0] ctl_addr;
    wire [31:0] kreg_wdata, ctl_wdata, creg_wdata;
    wire        inject_single, inject_double, inject_parity;

    assign qspi_io = io_oe ? io_out : 4'bzzzz;

    management_port u_unit (
        .qspi_sck     (qspi_sck),
        .qspi_cs_n    (qspi_cs_n),
        .qspi_io_in   (qspi_io),
        .qspi_io_out  (io_out),
        .qspi_io_oe   (io_oe),
        .arst_qspi_n  (arst_n),
        .clk_core     (clk_core),
        .arst_core_n  (arst_n),
        .kreg_valid   (kreg_valid),
        .kreg_write   (kreg_write),
        .kreg_addr    (kreg_addr),
        .kreg_wdata   (kreg_wdata),
        .kreg_ack     (scan[0]),
        .kreg_rdata   (scan[32:1]),
        .ctl_valid    (ctl_valid),
        .ctl_write    (ctl_write),
        .ctl_addr     (ctl_addr),
        .ctl_wdata    (ctl_wdata),
        .ctl_ack      (scan[33]),
        .ctl_rdata    (scan[65:34]),
        .creg_valid   (creg_valid),
        .creg_write   (creg_write),
        .creg_addr    (creg_addr),
        .creg_wdata   (creg_wdata),
        .creg_ack     (scan[66]),
        .creg_rdata   (scan[98:67]),
        .sticky_set   (scan[114:99]),
        .count_inc    (scan[130:115]),
        .link_state   (scan[134:131]),
        .inject_single(inject_single),
        .inject_double(inject_double),
        .inject_parity(inject_parity),
        .irq_n        (irq_n)
    );

    ooc_fold #(.WIDTH(137)) u_fold (
        .clk(clk_core),
        .in ({kreg_valid, kreg_write, kreg_addr, kreg_wdata,
              ctl_valid, ctl_write, ctl_addr, ctl_wdata,
              creg_valid, creg_write, creg_addr, creg_wdata,
              inject_single, inject_double, inject_parity}),
        .out(scan_out)
    );

endmodule
