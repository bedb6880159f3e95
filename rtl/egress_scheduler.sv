module egress_scheduler #(
  parameter int TAG_WIDTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [11:0]   ing_valid,
  input  logic [383:0]  ing_desc,
  output logic [11:0]   ing_ready,
  output logic [287:0]  ing_free,

  output logic [11:0]   crd_valid,
  output logic [23:0]   crd_class,
  output logic [107:0]  crd_data,

  output logic [11:0]   gnt_valid,
  output logic [383:0]  gnt_desc,

  input  logic [11:0]   ufc_valid,
  input  logic [23:0]   ufc_class,
  input  logic [143:0]  ufc_hdr,
  input  logic [191:0]  ufc_data,

  input  logic [11:0]   rdo_valid,

  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [9:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          test_mode,
  // scan chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  // first synchronizers
  logic core_reset_n;
  logic register_reset_n;

  reset_synchronizer #(
    .STAGES(3)
  ) core_reset (
    .clock(clk),
    .reset_in_n(rst_n),
    .upstream_reset_n(1'b1),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer #(
    .STAGES(2)
  ) register_reset (
    .clock(reg_clk),
    .reset_in_n(reg_rst_n),
    .upstream_reset_n(1'b1),
    .test_mode(test_mode),
    .reset_out_n(register_reset_n)
  );

  // Each region takes its reset from a local stage, cleared by the raw reset
  // and loaded from the first synchronizer, so no reset net spans the die and
  // every region leaves reset at the same edge. The clear of a local stage
  // is released while its data input is still low, so it cannot go
  // metastable.
  logic register_port_reset_n;
  logic register_file_reset_n;
  logic match_reset_n;
  logic [11:0] match_ingress_reset_n;
  logic [11:0] match_egress_reset_n;

  reset_synchronizer #(
    .STAGES(1)
  ) register_port_reset (
    .clock(reg_clk),
    .reset_in_n(reg_rst_n),
    .upstream_reset_n(register_reset_n),
    .test_mode(test_mode),
    .reset_out_n(register_port_reset_n)
  );

  reset_synchronizer #(
    .STAGES(1)
  ) register_file_reset (
    .clock(clk),
    .reset_in_n(rst_n),
    .upstream_reset_n(core_reset_n),
    .test_mode(test_mode),
    .reset_out_n(register_file_reset_n)
  );

  reset_synchronizer #(
    .STAGES(1)
  ) match_reset (
    .clock(clk),
    .reset_in_n(rst_n),
    .upstream_reset_n(core_reset_n),
    .test_mode(test_mode),
    .reset_out_n(match_reset_n)
  );

  // the core side of the register handshake leaves reset only after the
  // request toggle in reg_clk has been cleared, so it follows the register
  // port's reset after its own synchronizer rather than reg_rst_n.
  logic handshake_reset_n;

  reset_synchronizer #(
    .STAGES(3)
  ) register_reset_core (
    .clock(clk),
    .reset_in_n(register_port_reset_n),
    .upstream_reset_n(1'b1),
    .test_mode(test_mode),
    .reset_out_n(handshake_reset_n)
  );

  // register file
  logic [11:0]  egress_enable_matcher;
  logic [11:0]  egress_enable_dispatch;
  logic [143:0] egress_enable_ingress;
  logic [575:0] weights;
  logic [35:0]  limits;
  logic [11:0]  weight_write_valid;
  logic [3:0]   weight_write_ingress;
  logic         credit_write_valid;
  logic [3:0]   credit_write_egress;
  logic [1:0]   credit_write_class;
  logic [11:0]  credit_write_header;
  logic [15:0]  credit_write_data;
  logic [35:0]  credit_read;
  logic [359:0] credit_values;
  logic [11:0]  drop;
  logic [11:0]  update_error;
  logic [11:0]  readout_error;
  logic [11:0]  ingress_flush_busy;
  logic [11:0]  egress_flush_busy;
  logic         acknowledge;

  register_port registers (
    .register_clock(reg_clk),
    .register_reset(!register_port_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(acknowledge),
    .reg_rdata(reg_rdata),
    .clock(clk),
    .reset(!register_file_reset_n),
    .handshake_reset(!handshake_reset_n),
    .test_mode(test_mode),
    .flush_busy(ingress_flush_busy != 12'd0 || egress_flush_busy != 12'd0),
    .egress_enable_matcher(egress_enable_matcher),
    .egress_enable_dispatch(egress_enable_dispatch),
    .egress_enable_ingress(egress_enable_ingress),
    .weights(weights),
    .limits(limits),
    .weight_write_valid(weight_write_valid),
    .weight_write_ingress(weight_write_ingress),
    .credit_write_valid(credit_write_valid),
    .credit_write_egress(credit_write_egress),
    .credit_write_class(credit_write_class),
    .credit_write_header(credit_write_header),
    .credit_write_data(credit_write_data),
    .credit_read(credit_read),
    .credit_values(credit_values),
    .drop(drop),
    .update_error(update_error),
    .readout_error(readout_error)
  );

  // reg_ack falls with the asynchronously asserted reset, so no transfer is
  // taken at the edge where a reset arrives. ing_ready is gated alike at
  // each ingress port.
  assign reg_ack = acknowledge & register_port_reset_n;

  // match pipeline
  logic [11:0]  accept_valid;
  logic [47:0]  accept_ingress;
  logic [23:0]  accept_class;
  logic [107:0] accept_size;
  logic [11:0]  below_limit;
  logic [11:0]  update_valid;
  logic [23:0]  update_class;
  logic [143:0] update_header;
  logic [191:0] update_data;
  logic [11:0]  load_valid;
  logic [59:0]  load_queue;
  logic [107:0] load_size;
  logic [47:0]  load_info;
  logic [143:0] refill_valid;
  logic [107:0] refill_size;
  logic [47:0]  refill_info;
  logic [11:0]  pop_valid;
  logic [287:0] pop_select;

  matcher #(
    .TAG_WIDTH(TAG_WIDTH)
  ) match (
    .clock(clk),
    .reset(!match_reset_n),
    .ingress_reset(~match_ingress_reset_n),
    .egress_reset(~match_egress_reset_n),
    .test_mode(test_mode),
    .load_valid(load_valid),
    .load_queue(load_queue),
    .load_size(load_size),
    .load_info(load_info),
    .refill_valid(refill_valid),
    .refill_size(refill_size),
    .refill_info(refill_info),
    .pop_valid(pop_valid),
    .pop_select(pop_select),
    .accept_valid(accept_valid),
    .accept_ingress(accept_ingress),
    .accept_class(accept_class),
    .accept_size(accept_size),
    .below_limit(below_limit),
    .update_valid(update_valid),
    .update_class(update_class),
    .update_header(update_header),
    .update_data(update_data),
    .update_error(update_error),
    .egress_enable(egress_enable_matcher),
    .weights(weights),
    .weight_write_valid(weight_write_valid),
    .weight_write_ingress(weight_write_ingress),
    .credit_write_valid(credit_write_valid),
    .credit_write_egress(credit_write_egress),
    .credit_write_class(credit_write_class),
    .credit_write_header(credit_write_header),
    .credit_write_data(credit_write_data),
    .credit_read(credit_read),
    .credit_values(credit_values)
  );

  // ingress ports
  logic [203:0] handles;
  logic [11:0]  return_taken;
  logic [11:0]  readout_request [12];
  logic [23:0]  readout_class;
  logic [107:0] readout_size;
  logic [11:0]  readout_taken [12];

  for (genvar i = 0; i < 12; i++) begin : ingress
    logic        return_valid;
    logic [1:0]  return_class;
    logic [8:0]  return_size;
    logic        return_urgent;
    logic        return_ready;
    logic [11:0] requests;
    logic        ready;
    logic        ready_reset_n;
    logic        queue_reset_n;
    logic        return_reset_n;

    // local reset stages
    reset_synchronizer #(
      .STAGES(1)
    ) queue_reset (
      .clock(clk),
      .reset_in_n(rst_n),
      .upstream_reset_n(core_reset_n),
      .test_mode(test_mode),
      .reset_out_n(queue_reset_n)
    );

    reset_synchronizer #(
      .STAGES(1)
    ) return_reset (
      .clock(clk),
      .reset_in_n(rst_n),
      .upstream_reset_n(core_reset_n),
      .test_mode(test_mode),
      .reset_out_n(return_reset_n)
    );

    reset_synchronizer #(
      .STAGES(1)
    ) match_reset (
      .clock(clk),
      .reset_in_n(rst_n),
      .upstream_reset_n(core_reset_n),
      .test_mode(test_mode),
      .reset_out_n(match_ingress_reset_n[i])
    );

    // ing_ready falls with the asynchronously asserted reset, so no
    // descriptor is taken at the edge where a reset arrives. This stage has
    // no other load, which lets it sit beside the port.
    reset_synchronizer #(
      .STAGES(1)
    ) ready_reset (
      .clock(clk),
      .reset_in_n(rst_n),
      .upstream_reset_n(core_reset_n),
      .test_mode(test_mode),
      .reset_out_n(ready_reset_n)
    );

    assign ing_ready[i] = ready & ready_reset_n;

    ingress_queue queue (
      .clock(clk),
      .reset(!queue_reset_n),
      .ing_valid(ing_valid[i]),
      .ing_desc(ing_desc[32*i +: 32]),
      .ready(ready),
      .ing_free(ing_free[24*i +: 24]),
      .egress_enable(egress_enable_ingress[12*i +: 12]),
      .pop_valid(pop_valid[i]),
      .pop_select(pop_select[24*i +: 24]),
      .load_valid(load_valid[i]),
      .load_queue(load_queue[5*i +: 5]),
      .load_size(load_size[9*i +: 9]),
      .load_info(load_info[4*i +: 4]),
      .refill_valid(refill_valid[12*i +: 12]),
      .refill_size(refill_size[9*i +: 9]),
      .refill_info(refill_info[4*i +: 4]),
      .pop_handle(handles[17*i +: 17]),
      .return_valid(return_valid),
      .return_class(return_class),
      .return_size(return_size),
      .return_urgent(return_urgent),
      .return_ready(return_ready),
      .drop(drop[i]),
      .flush_busy(ingress_flush_busy[i])
    );

    for (genvar e = 0; e < 12; e++) begin : request
      assign requests[e] = readout_request[e][i];
    end

    credit_return returns (
      .clock(clk),
      .reset(!return_reset_n),
      .readout_request(requests),
      .readout_class(readout_class),
      .readout_size(readout_size),
      .readout_taken(readout_taken[i]),
      .return_valid(return_valid),
      .return_class(return_class),
      .return_size(return_size),
      .return_urgent(return_urgent),
      .return_ready(return_ready),
      .crd_valid(crd_valid[i]),
      .crd_class(crd_class[2*i +: 2]),
      .crd_data(crd_data[9*i +: 9])
    );
  end

  // egress ports
  for (genvar e = 0; e < 12; e++) begin : egress
    logic [11:0] taken;
    logic        dispatch_reset_n;

    // local reset stages
    reset_synchronizer #(
      .STAGES(1)
    ) dispatch_reset (
      .clock(clk),
      .reset_in_n(rst_n),
      .upstream_reset_n(core_reset_n),
      .test_mode(test_mode),
      .reset_out_n(dispatch_reset_n)
    );

    reset_synchronizer #(
      .STAGES(1)
    ) match_reset (
      .clock(clk),
      .reset_in_n(rst_n),
      .upstream_reset_n(core_reset_n),
      .test_mode(test_mode),
      .reset_out_n(match_egress_reset_n[e])
    );

    for (genvar i = 0; i < 12; i++) begin : take
      assign taken[i] = readout_taken[i][e];
    end

    assign return_taken[e] = taken != 12'd0;

    dispatch dispatch (
      .clock(clk),
      .reset(!dispatch_reset_n),
      .test_mode(test_mode),
      .enable(egress_enable_dispatch[e]),
      .limit(limits[3*e +: 3]),
      .accept_valid(accept_valid[e]),
      .accept_ingress(accept_ingress[4*e +: 4]),
      .accept_class(accept_class[2*e +: 2]),
      .accept_size(accept_size[9*e +: 9]),
      .below_limit(below_limit[e]),
      .handles(handles),
      .gnt_valid(gnt_valid[e]),
      .gnt_desc(gnt_desc[32*e +: 32]),
      .ufc_valid(ufc_valid[e]),
      .ufc_class(ufc_class[2*e +: 2]),
      .ufc_hdr(ufc_hdr[12*e +: 12]),
      .ufc_data(ufc_data[16*e +: 16]),
      .update_valid(update_valid[e]),
      .update_class(update_class[2*e +: 2]),
      .update_header(update_header[12*e +: 12]),
      .update_data(update_data[16*e +: 16]),
      .rdo_valid(rdo_valid[e]),
      .readout_error(readout_error[e]),
      .return_request(readout_request[e]),
      .return_class(readout_class[2*e +: 2]),
      .return_size(readout_size[9*e +: 9]),
      .return_taken(return_taken[e]),
      .flush_busy(egress_flush_busy[e])
    );
  end

  assign scan_out = 16'd0;

endmodule
