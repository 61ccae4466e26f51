# the APB reset clears the held access only while the access is active
s/      if (!request && !active) begin/      if (!request \&\& active) begin/
