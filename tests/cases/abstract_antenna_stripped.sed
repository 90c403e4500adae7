# abstract_antenna rejects: ANTENNAGATEAREA 0 in the abstract
/^ *ANTENNA/d
