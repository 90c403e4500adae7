# scan_shift rejects: scan_out never follows scan_in
/^ *grd_partition u_partition2 (/,/;/s/\.scan_in([^)]*)/.scan_in(1'b0)/
