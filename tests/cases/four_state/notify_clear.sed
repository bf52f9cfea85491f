s/assign write_enable = rst || s9_sent;/assign write_enable = s9_sent;/
