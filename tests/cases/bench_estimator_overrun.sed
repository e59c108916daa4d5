s/localparam int INTERVAL_MIN = 448;/localparam int INTERVAL_MIN = 200;/
