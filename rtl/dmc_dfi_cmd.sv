// DFI command outputs, read data enables, ODT, CKE and the PHY update handshake.
// Commands reach the pins three cycles after the scheduler's register, which leaves the write
// data path time to read the write buffer for the smallest write latency. Phase 1 repeats
// phase 0 with its chip selects high. The PHY update handshake stops the scheduler, waits
// until no command, read burst or write data is in flight, and then acknowledges.
module dmc_dfi_cmd
  import dmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          read_latency,
  input  logic [3:0]          write_latency,

  // Scheduler
  input  logic                command_valid,
  input  dmc_command_t        command,
  input  logic                line_pending,
  input  logic                write_data_busy,
  output logic                hold,

  // DFI command
  output logic [13:0]         dfi_address_p0,
  output logic [13:0]         dfi_address_p1,
  output logic [2:0]          dfi_bank_p0,
  output logic [2:0]          dfi_bank_p1,
  output logic                dfi_ras_n_p0,
  output logic                dfi_ras_n_p1,
  output logic                dfi_cas_n_p0,
  output logic                dfi_cas_n_p1,
  output logic                dfi_we_n_p0,
  output logic                dfi_we_n_p1,
  output logic [1:0]          dfi_cs_n_p0,
  output logic [1:0]          dfi_cs_n_p1,
  output logic [1:0]          dfi_cke_p0,
  output logic [1:0]          dfi_cke_p1,
  output logic [1:0]          dfi_odt_p0,
  output logic [1:0]          dfi_odt_p1,
  output logic [9:0]          dfi_rddata_en,

  // PHY update
  input  logic [9:0]          dfi_rddata_valid,
  input  logic                dfi_phyupd_req,
  output logic                dfi_phyupd_ack
);

  // Command pipeline to the pins
  logic         stage2_valid;
  dmc_command_t stage2;
  logic         stage3_valid;
  dmc_command_t stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2 <= '0;
      stage3_valid <= 1'b0;
      stage3 <= '0;
    end else begin
      stage2_valid <= command_valid;
      stage2 <= command;
      stage3_valid <= stage2_valid;
      stage3 <= stage2;
    end
  end

  // DDR2 command encoding: chip select, ras_n, cas_n, we_n
  logic       bus_command;
  logic [2:0] strobes_n;
  logic       read_cas;
  logic       write_cas;

  always_comb begin
    bus_command = stage3_valid;
    case (stage3.op)
      CMD_ACTIVATE: strobes_n = 3'b011;
      CMD_READ: strobes_n = 3'b101;
      CMD_WRITE: strobes_n = 3'b100;
      CMD_PRECHARGE: strobes_n = 3'b010;
      CMD_PRECHARGE_ALL: strobes_n = 3'b010;
      CMD_REFRESH: strobes_n = 3'b001;
      CMD_MODE_REGISTER: strobes_n = 3'b000;
      default: begin
        strobes_n = 3'b111;
        bus_command = 1'b0;
      end
    endcase
    read_cas = stage3_valid && (stage3.op == CMD_READ);
    write_cas = stage3_valid && (stage3.op == CMD_WRITE);
  end

  // Read enables and ODT from the history of CAS commands at the pins
  logic [15:0] read_history;
  logic [1:0]  odt;
  logic [1:0][4:0] odt_count;
  logic [1:0]  cke;
  logic        read_enable_next;

  assign read_enable_next = read_history[read_latency - 4'd1] || read_history[read_latency];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_address_p0 <= '0;
      dfi_bank_p0 <= '0;
      dfi_ras_n_p0 <= 1'b1;
      dfi_cas_n_p0 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
      dfi_cs_n_p0 <= 2'b11;
      read_history <= '0;
      odt <= '0;
      odt_count <= '0;
      cke <= '0;
    end else begin
      dfi_address_p0 <= stage3.address;
      dfi_bank_p0 <= stage3.bank;
      {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} <= strobes_n;
      dfi_cs_n_p0 <= bus_command ? ~stage3.ranks : 2'b11;

      read_history <= {read_history[14:0], read_cas};

      // ODT of the written rank from its CAS to the end of the write data
      for (int r = 0; r < 2; r++) begin
        if (write_cas && stage3.ranks[r]) begin
          odt_count[r] <= {1'b0, write_latency} + 5'd1;
          odt[r] <= 1'b1;
        end else begin
          odt_count[r] <= (odt_count[r] == '0) ? '0 : odt_count[r] - 5'd1;
          odt[r] <= (odt_count[r] != '0);
        end
      end

      if (stage3_valid && (stage3.op == CMD_CKE_HIGH)) begin
        cke <= cke | stage3.ranks;
      end
      if (stage3_valid && (stage3.op == CMD_CKE_LOW)) begin
        cke <= cke & ~stage3.ranks;
      end
    end
  end

  // Read data enables, clock gated on a change
  logic read_enable_clk;

  dmc_clock_gate u_read_enable_gate (
    .clk       (clk),
    .enable    (read_enable_next != dfi_rddata_en[0]),
    .scan_en   (scan_en),
    .gated_clk (read_enable_clk)
  );

  always_ff @(posedge read_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_rddata_en <= '0;
    end else begin
      dfi_rddata_en <= {10{read_enable_next}};
    end
  end

  // Phase 1 repeats phase 0 as a deselect
  assign dfi_address_p1 = dfi_address_p0;
  assign dfi_bank_p1 = dfi_bank_p0;
  assign dfi_ras_n_p1 = dfi_ras_n_p0;
  assign dfi_cas_n_p1 = dfi_cas_n_p0;
  assign dfi_we_n_p1 = dfi_we_n_p0;
  assign dfi_cs_n_p1 = 2'b11;
  assign dfi_cke_p0 = cke;
  assign dfi_cke_p1 = cke;
  assign dfi_odt_p0 = odt;
  assign dfi_odt_p1 = odt;

  // Read bursts outstanding, two data cycles each
  logic       phyupd_req_q;
  logic       data_valid_q;
  logic [5:0] reads_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phyupd_req_q <= 1'b0;
      data_valid_q <= 1'b0;
      reads_outstanding <= '0;
      dfi_phyupd_ack <= 1'b0;
    end else begin
      phyupd_req_q <= dfi_phyupd_req;
      data_valid_q <= &dfi_rddata_valid;
      reads_outstanding <= reads_outstanding + (read_cas ? 6'd2 : 6'd0) - ((data_valid_q && (reads_outstanding != '0)) ? 6'd1 : 6'd0);

      if (!phyupd_req_q) begin
        dfi_phyupd_ack <= 1'b0;
      end else if (!command_valid && !stage2_valid && !stage3_valid && !line_pending && !write_data_busy && (reads_outstanding == '0) && (read_history == '0) && (odt == '0)) begin
        dfi_phyupd_ack <= 1'b1;
      end
    end
  end

  assign hold = phyupd_req_q || dfi_phyupd_ack;

endmodule
