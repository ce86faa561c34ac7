module fce #(
    parameter int PENDING_ENTRIES = 26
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

  import fce_pkg::*;

  // l2 read return
  fce_passthru passthru (
      .clk       (clk),
      .l2rtn_in  (l2rtn_in),
      .l2rtn_out (l2rtn_out)
  );

  // ahb registers
  logic                  commit;
  logic                  commit_load_head;
  config_t               register_config;
  logic [LINE_WIDTH-1:0] register_head;
  logic [LINE_WIDTH-1:0] register_release;
  logic                  commit_busy;
  logic                  status_unconfigured;
  logic                  status_halted;
  logic                  status_pool_stall;
  logic                  status_idle;
  logic                  status_clk_in_reset;
  logic [LINE_WIDTH-1:0] status_head;
  logic [4:0]            event_set;

  fce_ahb_regs ahb_regs (
      .hclk                (hclk),
      .hresetn             (hresetn),
      .hsel                (ahb_hsel),
      .haddr               (ahb_haddr[7:0]),
      .htrans              (ahb_htrans),
      .hwrite              (ahb_hwrite),
      .hsize               (ahb_hsize),
      .hwdata              (ahb_hwdata),
      .hready              (ahb_hready),
      .hreadyout           (ahb_hreadyout),
      .hresp               (ahb_hresp),
      .hrdata              (ahb_hrdata),
      .irq                 (ahb_irq),
      .commit              (commit),
      .commit_load_head    (commit_load_head),
      .register_config     (register_config),
      .register_head       (register_head),
      .register_release    (register_release),
      .commit_busy         (commit_busy),
      .status_unconfigured (status_unconfigured),
      .status_halted       (status_halted),
      .status_pool_stall   (status_pool_stall),
      .status_idle         (status_idle),
      .status_clk_in_reset (status_clk_in_reset),
      .status_head         (status_head),
      .event_set           (event_set)
  );

  // crossings and the clk reset
  logic                  reset_n;
  logic                  west_reset_n;
  logic                  east_reset_n;
  config_t               active_config;
  logic                  config_update_request;
  logic                  config_update_accept;
  logic [LINE_WIDTH-1:0] release_line;
  logic                  head_load;
  logic [LINE_WIDTH-1:0] head_value;
  logic                  configured;
  logic                  event_protocol;
  logic                  event_axi_error;
  logic                  event_unknown_id;
  logic                  event_pool_empty;
  logic                  halted;
  logic                  pool_stall;
  logic                  front_idle;
  logic                  back_idle;
  logic [LINE_WIDTH-1:0] head_line;

  fce_cdc cdc (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .test_mode             (test_mode),
      .reset_n               (reset_n),
      .west_reset_n          (west_reset_n),
      .east_reset_n          (east_reset_n),
      .hclk                  (hclk),
      .hresetn               (hresetn),
      .commit                (commit),
      .commit_load_head      (commit_load_head),
      .register_config       (register_config),
      .register_head         (register_head),
      .register_release      (register_release),
      .commit_busy           (commit_busy),
      .status_unconfigured   (status_unconfigured),
      .status_halted         (status_halted),
      .status_pool_stall     (status_pool_stall),
      .status_idle           (status_idle),
      .status_clk_in_reset   (status_clk_in_reset),
      .status_head           (status_head),
      .event_set             (event_set),
      .active_config         (active_config),
      .config_update_request (config_update_request),
      .config_update_accept  (config_update_accept),
      .release_line          (release_line),
      .head_load             (head_load),
      .head_value            (head_value),
      .configured            (configured),
      .event_protocol        (event_protocol),
      .event_axi_error       (event_axi_error),
      .event_unknown_id      (event_unknown_id),
      .event_pool_empty      (event_pool_empty),
      .halted                (halted),
      .pool_stall            (pool_stall),
      .front_idle            (front_idle),
      .back_idle             (back_idle),
      .head_line             (head_line)
  );

  // front group
  logic          tile_ready;
  logic          payload_ready;
  logic          sb_valid;
  logic          sb_ready;
  superblock_t   sb;
  logic          ring_read;
  logic [7:0]    ring_read_index;
  logic [255:0]  ring_read_data;

  fce_front front (
      .clk                   (clk),
      .reset_n               (reset_n),
      .tb_valid              (tb_valid),
      .tb_ready              (tile_ready),
      .tb_desc               (tb_desc),
      .tb_clear              (tb_clear),
      .cmp_valid             (cmp_valid),
      .cmp_ready             (payload_ready),
      .cmp_data              (cmp_data),
      .cmp_bytes             (cmp_bytes),
      .cmp_sub               (cmp_sub),
      .cmp_plane             (cmp_plane),
      .cmp_eop               (cmp_eop),
      .sb_valid              (sb_valid),
      .sb_ready              (sb_ready),
      .sb                    (sb),
      .ring_read             (ring_read),
      .ring_read_index       (ring_read_index),
      .ring_read_data        (ring_read_data),
      .active_config         (active_config),
      .config_update_request (config_update_request),
      .config_update_accept  (config_update_accept),
      .configured            (configured),
      .halted                (halted),
      .event_protocol        (event_protocol),
      .front_idle            (front_idle)
  );

  // back group
  logic [3:0]            header_write_banks;
  logic [7:0]            header_write_slot;
  logic [127:0]          header_write_data;
  logic [3:0]            header_write_ready;
  logic                  header_line_read;
  logic [7:0]            header_line_slot;
  logic                  header_line_ready;
  logic [LINE_WIDTH-1:0] header_line_data;
  logic                  aw_load;
  logic [5:0]            aw_id;
  logic [LINE_WIDTH-1:0] aw_line;
  logic                  aw_ready;
  logic                  job_push;
  logic                  job_header;
  logic                  job_bypass;
  logic [7:0]            job_slot;
  logic                  job_ready;
  logic                  write_idle;
  logic                  response_valid;
  logic [5:0]            response_id;
  logic                  response_error;
  logic                  data_read;
  logic [7:0]            data_read_slot;
  logic [375:0]          data_fields;
  logic [135:0]          data_payload_lines;
  logic [93:0]           bypass_fields;
  logic                  bypass_pop;
  logic                  address_valid;
  logic                  data_valid;
  logic                  response_ready;

  fce_alloc #(
      .PENDING_ENTRIES (PENDING_ENTRIES)
  ) alloc (
      .clk                (clk),
      .reset_n            (reset_n),
      .sb_valid           (sb_valid),
      .sb_ready           (sb_ready),
      .sb                 (sb),
      .pool_base          (active_config.pool_base),
      .pool_size          (active_config.pool_size),
      .release_line       (release_line),
      .head_load          (head_load),
      .head_value         (head_value),
      .surface            (active_config.surface),
      .pool_stall         (pool_stall),
      .event_pool_empty   (event_pool_empty),
      .event_axi_error    (event_axi_error),
      .event_unknown_id   (event_unknown_id),
      .back_idle          (back_idle),
      .head_line          (head_line),
      .header_write_banks (header_write_banks),
      .header_write_slot  (header_write_slot),
      .header_write_data  (header_write_data),
      .header_write_ready (header_write_ready),
      .header_line_read   (header_line_read),
      .header_line_slot   (header_line_slot),
      .header_line_ready  (header_line_ready),
      .header_line_data   (header_line_data),
      .aw_load            (aw_load),
      .aw_id              (aw_id),
      .aw_line            (aw_line),
      .aw_ready           (aw_ready),
      .job_push           (job_push),
      .job_header         (job_header),
      .job_bypass         (job_bypass),
      .job_slot           (job_slot),
      .job_ready          (job_ready),
      .write_idle         (write_idle),
      .response_valid     (response_valid),
      .response_id        (response_id),
      .response_error     (response_error),
      .data_read          (data_read),
      .data_read_slot     (data_read_slot),
      .data_payload_lines (data_payload_lines),
      .bypass_fields      (bypass_fields),
      .bypass_pop         (bypass_pop)
  );

  fce_hdr_cache hdr_cache (
      .clk             (clk),
      .reset_n         (reset_n),
      .write_banks     (header_write_banks),
      .write_slot      (header_write_slot),
      .write_data      (header_write_data),
      .write_ready     (header_write_ready),
      .line_read       (header_line_read),
      .line_read_slot  (header_line_slot),
      .line_read_ready (header_line_ready),
      .line_data       (header_line_data),
      .data_read       (data_read),
      .data_read_slot  (data_read_slot),
      .data_fields     (data_fields)
  );

  fce_axi_wr axi_wr (
      .clk                (clk),
      .reset_n            (reset_n),
      .aw_load            (aw_load),
      .aw_id              (aw_id),
      .aw_line            (aw_line),
      .aw_ready           (aw_ready),
      .job_push           (job_push),
      .job_header         (job_header),
      .job_bypass         (job_bypass),
      .job_slot           (job_slot),
      .job_ready          (job_ready),
      .write_idle         (write_idle),
      .response_valid     (response_valid),
      .response_id        (response_id),
      .response_error     (response_error),
      .ring_read          (ring_read),
      .ring_read_index    (ring_read_index),
      .ring_read_data     (ring_read_data),
      .data_read          (data_read),
      .data_read_slot     (data_read_slot),
      .data_fields        (data_fields),
      .data_payload_lines (data_payload_lines),
      .bypass_fields      (bypass_fields),
      .bypass_pop         (bypass_pop),
      .axi_awvalid        (address_valid),
      .axi_awready        (axi_awready),
      .axi_awid           (axi_awid),
      .axi_awaddr         (axi_awaddr),
      .axi_awlen          (axi_awlen),
      .axi_awsize         (axi_awsize),
      .axi_awburst        (axi_awburst),
      .axi_awlock         (axi_awlock),
      .axi_awcache        (axi_awcache),
      .axi_awprot         (axi_awprot),
      .axi_awqos          (axi_awqos),
      .axi_wvalid         (data_valid),
      .axi_wready         (axi_wready),
      .axi_wdata          (axi_wdata),
      .axi_wstrb          (axi_wstrb),
      .axi_wlast          (axi_wlast),
      .axi_bvalid         (axi_bvalid),
      .axi_bready         (response_ready),
      .axi_bid            (axi_bid),
      .axi_bresp          (axi_bresp)
  );

  // Handshake outputs drop as soon as rst_n falls, without waiting for a clk
  // edge. Each gate takes the reset copy of its own interface, which drives
  // nothing else and so stands beside the pins.
  assign tb_ready = tile_ready && west_reset_n;
  assign cmp_ready = payload_ready && west_reset_n;
  assign axi_awvalid = address_valid && east_reset_n;
  assign axi_wvalid = data_valid && east_reset_n;
  assign axi_bready = response_ready && east_reset_n;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // inputs that the design leaves unused
  logic unused_inputs;

  assign unused_inputs = ^{ahb_haddr[31:8], ahb_hburst, ahb_hprot, ahb_hmastlock, scan_en, scan_in};

endmodule
