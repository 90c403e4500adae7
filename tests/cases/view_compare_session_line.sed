# view_compare rejects: unparsed line 'flat u_partition0/acc_addr[0] setup n/a'
s|^\(flat u_partition0/acc_addr\[0\] setup\) .*|\1 n/a|
