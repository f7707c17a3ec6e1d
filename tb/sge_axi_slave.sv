`timescale 1ns/1ps

module sge_axi_slave (
  input  logic         mc_clk,
  input  logic         mc_rst_n,
  input  logic [39:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import sge_ref_model::*;
  import sge_tb_pkg::*;

  localparam real DRIVE_DELAY = 0.1;

  typedef struct {
    logic [39:0] address;
    read_fault_t fault;
    longint      due;
    longint      serial;
    int          gap;
  } read_t;

  // knobs, set by the testbench
  int          latency = 40;
  int          latency_spread = 0;
  int          arready_percent = 100;
  bit          arready_hold = 0;
  int          rvalid_percent = 100;
  int          gap_plan[logic [39:0]];
  int          fault_percent = 0;
  read_fault_t fault_plan[logic [39:0]];
  memory       mem;
  rng          random;

  // state
  read_t       reads[$];
  read_log_t   accepted[$];
  int          beat = 0;
  longint      second_due = 0;
  longint      cycle = 0;
  longint      faults_total = 0;
  longint      serial_next = 0;
  longint      beats_stored = 0;
  longint      fills_stored = 0;
  int          stored_of[longint];

  logic         arready_next = 1'b0;
  logic         rvalid_next = 1'b0;
  logic [255:0] rdata_next = '0;
  logic [1:0]   rresp_next = 2'b00;
  logic         rlast_next = 1'b0;
  logic         rvalid_delayed;

  // RVALID falls at once with the reset, as AXI asks of a slave
  assign #(DRIVE_DELAY) arready = arready_next;
  assign #(DRIVE_DELAY) rvalid_delayed = rvalid_next;
  assign #(DRIVE_DELAY) rdata = rdata_next;
  assign #(DRIVE_DELAY) rresp = rresp_next;
  assign #(DRIVE_DELAY) rlast = rlast_next;
  assign rvalid = rvalid_delayed & mc_rst_n;

  function automatic int outstanding();
    return reads.size();
  endfunction

  function automatic read_fault_t pick_fault(logic [39:0] address);
    read_fault_t fault;
    fault = FAULT_NONE;
    if (fault_plan.exists(address)) begin
      fault = fault_plan[address];
      fault_plan.delete(address);
    end else if (fault_percent > 0 && random.percent(fault_percent)) begin
      fault = read_fault_t'(random.range(1, 5));
    end
    return fault;
  endfunction

  function automatic void present_beat();
    read_t r;
    r = reads[0];
    rdata_next = mem.beat(r.address[39:6], beat);
    rresp_next = 2'b00;
    rlast_next = beat == 1;
    if (r.fault == FAULT_SLVERR_FIRST && beat == 0)
      rresp_next = 2'b10;
    if (r.fault == FAULT_EXOKAY_FIRST && beat == 0)
      rresp_next = 2'b01;
    if (r.fault == FAULT_DECERR_SECOND && beat == 1)
      rresp_next = 2'b11;
    if (r.fault == FAULT_EARLY_LAST)
      rlast_next = 1'b1;
    if (r.fault == FAULT_MISSING_LAST)
      rlast_next = 1'b0;
    rvalid_next = 1'b1;
  endfunction

  always @(posedge mc_clk) begin
    read_t r;
    bit last_beat;
    cycle++;
    if (!mc_rst_n) begin
      reads.delete();
      beat = 0;
      rvalid_next = 1'b0;
      arready_next = !arready_hold && arready_percent >= 100;
    end else begin

      // address handshake
      if (arvalid && arready) begin
        r.address = araddr;
        r.fault = pick_fault(araddr);
        r.serial = serial_next++;
        r.gap = 0;
        if (gap_plan.exists(araddr)) begin
          r.gap = gap_plan[araddr];
          gap_plan.delete(araddr);
        end
        r.due = cycle + latency - 1;
        if (latency_spread > 0)
          r.due += random.below(latency_spread + 1);
        if (reads.size() > 0 && r.due < reads[reads.size() - 1].due)
          r.due = reads[reads.size() - 1].due;
        if (r.fault != FAULT_NONE)
          faults_total++;
        reads.push_back(r);
        accepted.push_back('{araddr, r.fault, r.serial});
      end

      // data handshake
      if (rvalid && rready) begin
        last_beat = beat == 1 || reads[0].fault == FAULT_EARLY_LAST;

        // the engine stores a zero beat in place of the missing second beat
        if (!stored_of.exists(reads[0].serial))
          stored_of[reads[0].serial] = 0;
        stored_of[reads[0].serial]++;
        beats_stored++;
        if (reads[0].fault == FAULT_EARLY_LAST) begin
          stored_of[reads[0].serial]++;
          beats_stored++;
          fills_stored++;
        end
        if (last_beat) begin
          void'(reads.pop_front());
          beat = 0;
        end else begin
          beat = 1;
          second_due = cycle + reads[0].gap;
        end
        rvalid_next = 1'b0;
      end

      if (!(rvalid && !rready)) begin
        rvalid_next = 1'b0;
        if (reads.size() > 0 && reads[0].due <= cycle && (beat == 0 || second_due <= cycle) && random.percent(rvalid_percent))
          present_beat();
      end

      arready_next = !arready_hold && random.percent(arready_percent);
    end
  end

endmodule
