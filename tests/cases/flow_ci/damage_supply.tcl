set inst [lindex [[ord::get_db_block] getInsts] 500]
[$inst findITerm VDD] disconnect
