1s/^module mre_group #(/module mre_group_mutant #(/
266{
/^ *member\[camera\] <= line_member;$/!{
s/.*/mre_group.sv: line 266 is not the load of member/
q 1
}
a\
\        else if (camera == 0)\
\          member[camera][3] <= 1'b1;
}
