bind shelduck_scl_tb activity_dump u_activity_dump ();
