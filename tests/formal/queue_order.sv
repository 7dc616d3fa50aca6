// Merge queue order: the second place is never full while the head is empty
module queue_order (
  input wire        clk,
  input wire        upd_valid,
  input wire [39:0] upd_data,
  input wire [31:0] table_read_entry,
  input wire        merge_done,
  input wire        file_any_valid
);

  reg core_reset = 1'b1;

  always @(posedge clk)
    core_reset <= 1'b0;

  wire [1:0] queue_valid;

  // The file's answer is left free, so any pattern of merges is allowed
  tra_upd_pipe u_upd_pipe (
    .clk               (clk),
    .clk_upd           (clk),
    .core_reset        (core_reset),
    .init_busy         (1'b0),
    .upd_valid         (upd_valid),
    .upd_ready         (),
    .upd_data          (upd_data),
    .upd_busy          (),
    .err_install       (),
    .err_update        (),
    .err_remove        (),
    .err_op            (),
    .table_read        (),
    .table_write       (),
    .table_flow        (),
    .table_write_entry (),
    .table_read_entry  (table_read_entry),
    .merge_valid       (),
    .merge_tenant      (),
    .merge_delta       (),
    .merge_done        (merge_done),
    .file_any_valid    (file_any_valid),
    .queue_valid       (queue_valid),
    .queue_tenant      (),
    .queue_delta       ()
  );

  always @(posedge clk)
    if (!core_reset)
      assert (!queue_valid[1] | queue_valid[0]);

endmodule
