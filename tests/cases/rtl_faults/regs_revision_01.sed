# revision left at 0x01
s/^  localparam logic \[7:0\] REVISION = 8'h02;$/  localparam logic [7:0] REVISION = 8'h01;/
