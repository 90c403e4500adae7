# view_compare rejects: unparsed row
0,/^slack\tmin\thold\t/s/^\(slack\tmin\thold\t[^\t]*\)\t.*/\1/
