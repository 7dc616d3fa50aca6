// Hosta-TRA tenant aggregate rate allocator
module hosta_tra #(
  parameter COAL_ENTRIES = 32
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        prst_n,

  // rate updates
  input  wire        upd_valid,
  output wire        upd_ready,
  input  wire [39:0] upd_data,

  // allowances
  output wire        alw_valid,
  input  wire        alw_ready,
  output wire [39:0] alw_data,

  // APB4
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        irq,

  // scan
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam QUEUE_DEPTH = 12;
  localparam SNAP_FENCE = 8;

  // Chains are stitched in the netlist
  assign scan_out = 8'd0;

  // Clocks
  wire clk_upd;
  wire clk_sum;
  wire clk_sweep;
  wire clk_apb;
  wire upd_clock_enable;
  wire sum_clock_enable;
  wire sweep_clock_enable;
  wire apb_clock_enable;

  tra_clock_gate g_upd (
    .clk         (clk),
    .enable      (upd_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_upd)
  );

  tra_clock_gate g_sum (
    .clk         (clk),
    .enable      (sum_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  tra_clock_gate g_sweep (
    .clk         (clk),
    .enable      (sweep_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sweep)
  );

  tra_clock_gate g_apb (
    .clk         (pclk),
    .enable      (apb_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_apb)
  );

  // Update-side boundary
  wire        core_reset;
  wire        init_busy;
  wire [7:0]  init_address;
  wire        upd_busy;
  wire        sum_busy;
  wire        err_install;
  wire        err_update;
  wire        err_remove;
  wire        err_op;
  wire        first_pass;
  wire        snap_request;
  wire [8:0]  snap_tenant;
  wire        snap_stall;
  wire        snap_valid;
  wire [23:0] snap_demand;
  wire [8:0]  snap_demand_tenant;
  wire        sum_read_request;
  wire [8:0]  sum_read_tenant;
  wire        sum_read_ack;
  wire [31:0] sum_read_data;

  // Update side
  localparam DELTA_WIDTH = 18 + $clog2(2 * COAL_ENTRIES + 1);

  wire                    table_read;
  wire                    table_write;
  wire [11:0]             table_flow;
  wire [31:0]             table_write_entry;
  wire [31:0]             table_read_entry;
  wire                    merge_valid;
  wire [8:0]              merge_tenant;
  wire [17:0]             merge_delta;
  wire                    merge_done;
  wire [COAL_ENTRIES-1:0] merge_join;
  wire [1:0]              queue_valid;
  wire [17:0]             queue_tenant;
  wire [35:0]             queue_delta;
  wire [8:0]              search_tenant;
  wire [DELTA_WIDTH-1:0]  search_delta;
  wire [COAL_ENTRIES-1:0] drain_read_select;
  wire [7:0]              drain_read_word;
  wire [DELTA_WIDTH-1:0]  drain_read_delta;
  wire [COAL_ENTRIES-1:0] drain_write_select;
  wire [DELTA_WIDTH-1:0]  drain_write_delta;
  wire [COAL_ENTRIES-1:0] entry_valid;
  wire [COAL_ENTRIES-1:0] entry_bank;
  wire                    file_any_valid;
  wire                    few_free;

  tra_upd_pipe u_upd_pipe (
    .clk               (clk),
    .clk_upd           (clk_upd),
    .core_reset        (core_reset),
    .init_busy         (init_busy),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_data          (upd_data),
    .upd_busy          (upd_busy),
    .err_install       (err_install),
    .err_update        (err_update),
    .err_remove        (err_remove),
    .err_op            (err_op),
    .table_read        (table_read),
    .table_write       (table_write),
    .table_flow        (table_flow),
    .table_write_entry (table_write_entry),
    .table_read_entry  (table_read_entry),
    .merge_valid       (merge_valid),
    .merge_tenant      (merge_tenant),
    .merge_delta       (merge_delta),
    .merge_done        (merge_done),
    .file_any_valid    (file_any_valid),
    .queue_valid       (queue_valid),
    .queue_tenant      (queue_tenant),
    .queue_delta       (queue_delta)
  );

  tra_flow_table u_flow_table (
    .clk_upd           (clk_upd),
    .init_busy         (init_busy),
    .init_address      (init_address),
    .table_read        (table_read),
    .table_write       (table_write),
    .table_flow        (table_flow),
    .table_write_entry (table_write_entry),
    .table_read_entry  (table_read_entry)
  );

  tra_coal_file #(
    .COAL_ENTRIES (COAL_ENTRIES)
  ) u_coal_file (
    .clk_upd            (clk_upd),
    .core_reset         (core_reset),
    .merge_valid        (merge_valid),
    .merge_tenant       (merge_tenant),
    .merge_delta        (merge_delta),
    .merge_done         (merge_done),
    .merge_join         (merge_join),
    .search_tenant      (search_tenant),
    .search_delta       (search_delta),
    .drain_read_select  (drain_read_select),
    .drain_read_word    (drain_read_word),
    .drain_read_delta   (drain_read_delta),
    .drain_write_select (drain_write_select),
    .drain_write_delta  (drain_write_delta),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .any_valid          (file_any_valid),
    .few_free           (few_free)
  );

  tra_sum_banks #(
    .COAL_ENTRIES (COAL_ENTRIES)
  ) u_sum_banks (
    .clk                (clk),
    .clk_sum            (clk_sum),
    .core_reset         (core_reset),
    .init_busy          (init_busy),
    .init_address       (init_address),
    .sum_busy           (sum_busy),
    .first_pass         (first_pass),
    .snap_request       (snap_request),
    .snap_tenant        (snap_tenant),
    .snap_stall         (snap_stall),
    .snap_valid         (snap_valid),
    .snap_demand        (snap_demand),
    .snap_demand_tenant (snap_demand_tenant),
    .sum_read_request   (sum_read_request),
    .sum_read_tenant    (sum_read_tenant),
    .sum_read_ack       (sum_read_ack),
    .sum_read_data      (sum_read_data),
    .search_tenant      (search_tenant),
    .search_delta       (search_delta),
    .drain_read_select  (drain_read_select),
    .drain_read_word    (drain_read_word),
    .drain_read_delta   (drain_read_delta),
    .drain_write_select (drain_write_select),
    .drain_write_delta  (drain_write_delta),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .file_any_valid     (file_any_valid),
    .few_free           (few_free),
    .merge_delta        (merge_delta),
    .merge_join         (merge_join),
    .queue_valid        (queue_valid),
    .queue_tenant       (queue_tenant),
    .queue_delta        (queue_delta)
  );

  // Control
  wire        timer_enable;
  wire [19:0] period;
  wire [23:0] capacity;
  wire        start_write;
  wire        abort_write;
  wire        start;
  wire        start_held;
  wire        sweep_busy;
  wire        sweep_request;
  wire        param_request;
  wire        param_write;
  wire        param_busy;
  wire        queue_request;

  tra_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_reset         (core_reset),
    .init_busy          (init_busy),
    .init_address       (init_address),
    .timer_enable       (timer_enable),
    .period             (period),
    .start_write        (start_write),
    .sweep_busy         (sweep_busy),
    .param_hold         (param_busy | (param_request & param_write)),
    .start              (start),
    .start_held         (start_held),
    .upd_busy           (upd_busy),
    .sum_busy           (sum_busy),
    .first_pass         (first_pass),
    .sum_read_request   (sum_read_request),
    .sweep_request      (sweep_request),
    .param_request      (param_request),
    .queue_request      (queue_request),
    .upd_clock_enable   (upd_clock_enable),
    .sum_clock_enable   (sum_clock_enable),
    .sweep_clock_enable (sweep_clock_enable)
  );

  // Sweep
  wire        param_read;
  wire [8:0]  param_read_tenant;
  wire [63:0] param_read_data;
  wire        snap_write;
  wire [8:0]  snap_write_tenant;
  wire [23:0] snap_write_demand;
  wire        push;
  wire [39:0] push_data;
  wire        flush;
  wire [4:0]  queue_count;
  wire        last_taken;
  wire [3:0]  epoch;
  wire        aborted;
  wire        converged;
  wire [23:0] remainder;
  wire [23:0] share;
  wire [15:0] realloc_cycles;

  tra_sweep #(
    .SNAP_FENCE  (SNAP_FENCE),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sweep (
    .clk                (clk_sweep),
    .core_reset         (core_reset),
    .start              (start),
    .abort              (abort_write),
    .capacity           (capacity),
    .first_pass         (first_pass),
    .snap_request       (snap_request),
    .snap_tenant        (snap_tenant),
    .snap_stall         (snap_stall),
    .snap_valid         (snap_valid),
    .snap_demand        (snap_demand),
    .snap_demand_tenant (snap_demand_tenant),
    .param_read         (param_read),
    .param_read_tenant  (param_read_tenant),
    .param_read_data    (param_read_data),
    .snap_write         (snap_write),
    .snap_write_tenant  (snap_write_tenant),
    .snap_write_demand  (snap_write_demand),
    .push               (push),
    .push_data          (push_data),
    .flush              (flush),
    .queue_count        (queue_count),
    .last_taken         (last_taken),
    .busy               (sweep_busy),
    .epoch              (epoch),
    .aborted            (aborted),
    .converged          (converged),
    .remainder          (remainder),
    .last_share         (share),
    .realloc_cycles     (realloc_cycles),
    .clock_request      (sweep_request)
  );

  // Parameter banks
  wire        param_demand;
  wire [8:0]  param_tenant;
  wire        param_ack;
  wire        param_drop;
  wire [31:0] param_rdata;
  wire        param_pending;
  wire        param_clock_request;
  wire [31:0] access_wdata;
  wire [3:0]  access_strb;

  tra_param_banks u_param_banks (
    .clk               (clk_sweep),
    .core_reset        (core_reset),
    .init_busy         (init_busy),
    .init_address      (init_address),
    .realloc_busy      (sweep_busy),
    .first_pass        (first_pass),
    .sweep_read        (param_read),
    .sweep_read_tenant (param_read_tenant),
    .sweep_read_data   (param_read_data),
    .snap_write        (snap_write),
    .snap_write_tenant (snap_write_tenant),
    .snap_write_demand (snap_write_demand),
    .access_request    (param_request),
    .access_write      (param_write),
    .access_demand     (param_demand),
    .access_tenant     (param_tenant),
    .access_data       (access_wdata),
    .access_strb       (access_strb),
    .access_ack        (param_ack),
    .access_drop       (param_drop),
    .access_read_data  (param_rdata),
    .pending           (param_pending),
    .param_busy        (param_busy),
    .clock_request     (param_clock_request)
  );

  // Allowance output
  wire queue_holds_word;

  tra_alw_out #(
    .DEPTH (QUEUE_DEPTH)
  ) u_alw_out (
    .clk        (clk_sweep),
    .core_reset (core_reset),
    .push       (push),
    .push_data  (push_data),
    .flush      (flush),
    .count      (queue_count),
    .last_taken (last_taken),
    .holds_word (queue_holds_word),
    .alw_valid  (alw_valid),
    .alw_ready  (alw_ready),
    .alw_data   (alw_data)
  );

  assign queue_request = queue_holds_word | param_clock_request;

  // APB
  wire        irq_level;
  wire        access_valid;
  wire        access_write;
  wire [11:0] access_address;
  wire        access_done;
  wire [31:0] access_rdata;
  wire        access_error;

  tra_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .apb_clk          (clk_apb),
    .prst_n           (prst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .apb_clock_enable (apb_clock_enable),
    .clk              (clk),
    .core_reset       (core_reset),
    .init_busy        (init_busy),
    .irq_level        (irq_level),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strb      (access_strb),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error)
  );

  tra_apb_regs u_apb_regs (
    .clk              (clk),
    .core_reset       (core_reset),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strb      (access_strb),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .timer_enable     (timer_enable),
    .period           (period),
    .capacity         (capacity),
    .start_write      (start_write),
    .abort_write      (abort_write),
    .sweep_busy       (sweep_busy),
    .param_pending    (param_pending),
    .converged        (converged),
    .aborted          (aborted),
    .start_held       (start_held),
    .epoch            (epoch),
    .remainder        (remainder),
    .share            (share),
    .realloc_cycles   (realloc_cycles),
    .first_pass       (first_pass),
    .err_install      (err_install),
    .err_update       (err_update),
    .err_remove       (err_remove),
    .err_op           (err_op),
    .param_request    (param_request),
    .param_write      (param_write),
    .param_demand     (param_demand),
    .param_tenant     (param_tenant),
    .param_ack        (param_ack),
    .param_drop       (param_drop),
    .param_rdata      (param_rdata),
    .sum_read_request (sum_read_request),
    .sum_read_tenant  (sum_read_tenant),
    .sum_read_ack     (sum_read_ack),
    .sum_read_data    (sum_read_data),
    .irq_level        (irq_level)
  );

endmodule
