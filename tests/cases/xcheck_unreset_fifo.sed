# Output FIFO level without its reset, so hist_tvalid stays unknown: self-test of scripts/xcheck on rtl/drain_merge.sv
/stored <= '0;/d
