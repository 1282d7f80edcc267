# Free the context when its last read issues instead of when its last beat is accepted
0,/^  if beat.last then$/s//  if beat.last then\n    message_push(free_queue, free_count, read_context);/
/^    message_push(free_queue, free_count, beat.context);$/d
