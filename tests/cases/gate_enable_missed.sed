s/\.enable      (clear_command || clear_issue),/.enable      (clear_issue),/
