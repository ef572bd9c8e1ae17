// Router parameters

package fhr_pkg;

  // Port and lane counts
  localparam int PORTS = 8;
  localparam int LANES = 8;
  localparam int CARRIERS = 16;

  // Destination of configuration messages
  localparam int DEST_CONFIG = 8;

  // Staging FIFO depth in beats
  localparam int STAGING_DEPTH = 12;

  // Crossbar beat fields
  localparam int BEAT_WIDTH = 72;
  localparam int BEAT_CARRIER_LSB = 64;
  localparam int BEAT_LAST_BIT = 68;
  localparam int BEAT_BYTES_LSB = 69;

  // Crossbar credits
  localparam int INPUT_BUFFER_DEPTH = 5;
  localparam int QUEUE_CREDITS = 64;
  localparam int CONFIG_CREDITS = 8;

  // eCPRI fields
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [3:0] ECPRI_REVISION = 4'd1;
  localparam logic [7:0] MSG_IQ_DATA = 8'h00;
  localparam logic [7:0] MSG_RT_CONTROL = 8'h02;
  localparam logic [7:0] MSG_CONFIG = 8'h80;

  // Configuration commands
  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [31:0] REPLY_ERROR = 32'hFFFF_FFFF;
  localparam logic [31:0] TOP_ID = 32'h4648_5201;

  // Scan chains
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = PORTS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
