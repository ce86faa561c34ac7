module fce #(
    parameter int PENDING_ENTRIES = 32
) (
    // clocks and resets
    input  logic          clk,
    input  logic          rst_n,
    input  logic          hclk,
    input  logic          hresetn,

    // test
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [11:0]   scan_in,
    output logic [11:0]   scan_out,

    // tile buffer
    input  logic          tb_valid,
    output logic          tb_ready,
    input  logic [63:0]   tb_desc,
    input  logic [63:0]   tb_clear,

    // compressor
    input  logic          cmp_valid,
    output logic          cmp_ready,
    input  logic [255:0]  cmp_data,
    input  logic [5:0]    cmp_bytes,
    input  logic [5:0]    cmp_sub,
    input  logic [1:0]    cmp_plane,
    input  logic          cmp_eop,

    // axi write address
    output logic          axi_awvalid,
    input  logic          axi_awready,
    output logic [5:0]    axi_awid,
    output logic [39:0]   axi_awaddr,
    output logic [7:0]    axi_awlen,
    output logic [2:0]    axi_awsize,
    output logic [1:0]    axi_awburst,
    output logic          axi_awlock,
    output logic [3:0]    axi_awcache,
    output logic [2:0]    axi_awprot,
    output logic [3:0]    axi_awqos,

    // axi write data
    output logic          axi_wvalid,
    input  logic          axi_wready,
    output logic [255:0]  axi_wdata,
    output logic [31:0]   axi_wstrb,
    output logic          axi_wlast,

    // axi write response
    input  logic          axi_bvalid,
    output logic          axi_bready,
    input  logic [5:0]    axi_bid,
    input  logic [1:0]    axi_bresp,

    // ahb-lite slave
    input  logic          ahb_hsel,
    input  logic [31:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [2:0]    ahb_hburst,
    input  logic [3:0]    ahb_hprot,
    input  logic          ahb_hmastlock,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,
    output logic [31:0]   ahb_hrdata,
    output logic          ahb_irq,

    // l2 read return pass-through
    input  logic [551:0]  l2rtn_in,
    output logic [551:0]  l2rtn_out
);

endmodule
