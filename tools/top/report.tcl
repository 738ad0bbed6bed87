# The final report reads the tables as sign-off does, without the 1% on late data that repairs aim with.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 1
